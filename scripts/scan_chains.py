#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16
RING_CHAIN = 15

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>\S)
""", re.VERBOSE | re.DOTALL)

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
TYPE_WORDS = {"wire", "reg", "logic", "signed", "unsigned", "tri", "var"}

BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINV)")
SCAN_FLOP = re.compile(r"SDF")
CLOCK_GATE = re.compile(r"ICG")


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "comment":
            continue
        value = match.group(kind)
        if kind == "escaped":
            # \abc and abc are the same name
            kind = "name"
            if not PLAIN_NAME.match(value):
                value = "\\" + value
        yield kind, value


# CELL PIN DIRECTIONS
def read_cell_pins(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        module = None
        direction = None
        index = 0
        while index < len(stream):
            kind, value = stream[index]
            if kind == "name" and value == "module":
                module = stream[index + 1][1]
                outputs[module] = set()
                direction = None
                index += 2
                continue
            if kind == "name" and value == "endmodule":
                module = None
            elif module is not None:
                if kind == "name" and value in ("input", "output", "inout"):
                    direction = value
                elif kind == "symbol" and value in ";)":
                    direction = None
                elif kind == "symbol" and value == "[":
                    while stream[index][1] != "]":
                        index += 1
                elif kind == "name" and direction is not None and value not in TYPE_WORDS:
                    if direction == "output":
                        outputs[module].add(value)
            index += 1
    return outputs


# NETLIST
class Netlist:
    def __init__(self):
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.aliases = {}

    def bits(self, name, msb=None, lsb=None):
        if msb is None:
            if name not in self.ranges:
                return [name]
            msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_expression(netlist, stream, position):
    """Returns the bits of one connection, most significant first, and the next position."""
    kind, value = stream[position]
    if value == "{":
        bits = []
        position += 1
        while stream[position][1] != "}":
            if stream[position][1] == ",":
                position += 1
                continue
            part, position = parse_expression(netlist, stream, position)
            bits.extend(part)
        return bits, position + 1
    if kind == "constant":
        width, _, digits = value.partition("'")
        base = digits.lstrip("sS")[0].lower()
        number = int(digits.lstrip("sS")[1:].replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        size = int(width) if width else 32
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(size))], position + 1
    if kind == "name":
        position += 1
        if position < len(stream) and stream[position][1] == "[":
            msb = int(stream[position + 1][1])
            if stream[position + 2][1] == ":":
                lsb = int(stream[position + 3][1])
                return netlist.bits(value, msb, lsb), position + 5
            return [f"{value}[{msb}]"], position + 3
        return netlist.bits(value), position
    raise ValueError(f"unexpected '{value}' in a connection")


def read_netlist(path, top):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    netlist = Netlist()

    start = next(index for index in range(len(stream) - 1)
                 if stream[index][1] == "module" and stream[index + 1][1] == top)
    position = start
    while stream[position][1] != ";":
        position += 1
    position += 1

    while stream[position][1] != "endmodule":
        word = stream[position][1]

        if word in ("input", "output", "inout", "wire"):
            position += 1
            msb = lsb = None
            while stream[position][1] in TYPE_WORDS:
                position += 1
            if stream[position][1] == "[":
                msb, lsb = int(stream[position + 1][1]), int(stream[position + 3][1])
                position += 5
            while stream[position][1] != ";":
                name = stream[position][1]
                if name != ",":
                    if msb is not None:
                        netlist.ranges[name] = (msb, lsb)
                    if word == "input":
                        netlist.inputs.update(netlist.bits(name))
                    elif word == "output":
                        netlist.outputs.update(netlist.bits(name))
                position += 1
            position += 1
            continue

        if word == "assign":
            target, position = parse_expression(netlist, stream, position + 1)
            position += 1
            source, position = parse_expression(netlist, stream, position)
            for left, right in zip(target, source):
                netlist.aliases[left] = right
            position += 1
            continue

        cell_type = word
        instance = stream[position + 1][1]
        position += 3
        pins = {}
        while stream[position][1] != ")":
            if stream[position][1] == ",":
                position += 1
                continue
            pin = stream[position + 1][1]
            position += 3
            if stream[position][1] == ")":
                pins[pin] = []
            else:
                pins[pin], position = parse_expression(netlist, stream, position)
            position += 1
        netlist.cells[instance] = (cell_type, pins)
        position += 2
    return netlist


# TRACING
class Tracer:
    def __init__(self, netlist, cell_outputs):
        self.netlist = netlist
        self.drivers = {}
        self.unknown = set()
        for instance, (cell_type, pins) in netlist.cells.items():
            if cell_type not in cell_outputs:
                self.unknown.add(cell_type)
                continue
            for pin in cell_outputs[cell_type] & pins.keys():
                for bit in pins[pin]:
                    self.drivers[bit] = (instance, pin)

    def pin_net(self, instance, pin):
        bits = self.netlist.cells[instance][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def driver(self, net):
        """Follows assignments; returns (net, instance, pin) with instance None for a port or no driver."""
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        found = self.drivers.get(net)
        if found is None:
            return net, None, None
        return net, found[0], found[1]

    def clock_root(self, net):
        """The port behind a clock pin and the number of inversions on the way."""
        inversions = 0
        for _ in range(200):
            net, instance, _ = self.driver(net)
            if instance is None:
                return (net if net in self.netlist.inputs else None), inversions
            cell_type = self.netlist.cells[instance][0]
            if CLOCK_GATE.match(cell_type):
                net = self.pin_net(instance, "CLK")
            elif BUFFER.match(cell_type):
                net = self.pin_net(instance, "A")
            elif INVERTER.match(cell_type):
                net = self.pin_net(instance, "A")
                inversions += 1
            else:
                return None, inversions
            if net is None:
                return None, inversions
        return None, inversions

    def chain(self, index):
        """Walks from scan_out back to scan_in; returns flops (scan_in first), inversions, fault."""
        flops = []
        inversions = 0
        visited = set()
        net = f"scan_out[{index}]"
        while True:
            net, instance, pin = self.driver(net)
            if instance is None:
                if net == f"scan_in[{index}]":
                    flops.reverse()
                    return flops, inversions, None
                if net in self.netlist.inputs:
                    return flops, inversions, f"reaches input {net}"
                if net.startswith("1'b"):
                    return flops, inversions, f"the scan input is tied to {net}"
                return flops, inversions, f"net {net} has no driver"
            cell_type = self.netlist.cells[instance][0]
            if SCAN_FLOP.match(cell_type) and pin == "QN":
                if instance in visited:
                    return flops, inversions, f"loops at {instance}"
                visited.add(instance)
                flops.append(instance)
                inversions += 1
                input_pin = "SI"
            elif BUFFER.match(cell_type):
                input_pin = "A"
            elif INVERTER.match(cell_type):
                inversions += 1
                input_pin = "A"
            else:
                return flops, inversions, f"net {net} is driven by {cell_type} {instance} pin {pin}"
            next_net = self.pin_net(instance, input_pin)
            if next_net is None:
                return flops, inversions, f"{instance} pin {input_pin} is not connected"
            net = next_net


def write_header(path, lengths, inversions):
    with open(path, "w") as handle:
        handle.write(f"localparam int SCAN_CHAINS = {len(lengths)};\n")
        handle.write("localparam int SCAN_LENGTH [SCAN_CHAINS] = '{" +
                     ", ".join(str(length) for length in lengths) + "};\n")
        handle.write("localparam bit SCAN_INVERTS [SCAN_CHAINS] = '{" +
                     ", ".join(str(count % 2) for count in inversions) + "};\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="cowbell")
    parser.add_argument("--cells", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--header", help="SystemVerilog header with the chain lengths and polarities")
    arguments = parser.parse_args()

    netlist = read_netlist(arguments.netlist, arguments.top)
    tracer = Tracer(netlist, read_cell_pins(arguments.cells))
    faults = []
    if tracer.unknown:
        faults.append("cells without a model: " + " ".join(sorted(tracer.unknown)))

    # PORTS
    scan_ins = sorted(bit for bit in netlist.inputs if bit.startswith("scan_in["))
    scan_outs = sorted(bit for bit in netlist.outputs if bit.startswith("scan_out["))
    if len(scan_ins) != CHAINS or len(scan_outs) != CHAINS:
        faults.append(f"{len(scan_ins)} scan inputs and {len(scan_outs)} scan outputs, not {CHAINS}")

    # CHAINS
    owner = {}
    lengths = []
    inversions = []
    for index in range(CHAINS):
        flops, count, fault = tracer.chain(index)
        expected_clock = "ring_clk" if index == RING_CHAIN else "core_clk"
        clocks = {}
        for flop in flops:
            root, clock_inversions = tracer.clock_root(tracer.pin_net(flop, "CLK"))
            key = (root or "no clock port") + (" inverted" if clock_inversions % 2 else "")
            clocks[key] = clocks.get(key, 0) + 1
            if flop in owner:
                faults.append(f"chain {index}: {flop} is also in chain {owner[flop]}")
            owner[flop] = index
        clock_text = ", ".join(f"{name} ({number})" for name, number in sorted(clocks.items()))
        print(f"chain {index:2d}: {len(flops):5d} flip-flops, {count:5d} inversions, "
              f"{'inverting' if count % 2 else 'non-inverting'}, clock {clock_text or 'none'}")
        if fault:
            faults.append(f"chain {index} is broken after {len(flops)} flip-flops from scan_out: {fault}")
        elif not flops:
            faults.append(f"chain {index} has no flip-flop")
        if set(clocks) - {expected_clock}:
            faults.append(f"chain {index} has flip-flops not on {expected_clock}: {clock_text}")
        lengths.append(len(flops))
        inversions.append(count)

    # FLIP-FLOPS OUTSIDE EVERY CHAIN
    scan_flops = [name for name, (cell_type, _) in netlist.cells.items() if SCAN_FLOP.match(cell_type)]
    outside = [name for name in scan_flops if name not in owner]
    for name in outside[:10]:
        faults.append(f"{name} is in no chain")
    if len(outside) > 10:
        faults.append(f"{len(outside) - 10} more scan flip-flops are in no chain")

    print(f"{len(scan_flops)} scan flip-flops, {len(owner)} in chains, longest chain {max(lengths)}")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        return 1
    if arguments.header:
        write_header(arguments.header, lengths, inversions)
    print(f"PASS {CHAINS} chains hold all {len(scan_flops)} scan flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
