#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys

THRESHOLD = re.compile(r"^(.*_ASAP7_75t_)(SL|L|R)$")
# Flip-flops, latches and clock gates of the ASAP7 library, by master name
REGISTER = r"^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)"
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
LOCATION = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_components(path, ignored):
    with open(path) as file:
        text = file.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS (\d+)\s*;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise ValueError(f"{path}: no units or no COMPONENTS section")
    cells = {}
    statements = [item.strip() for item in section.group(2).split(";") if item.strip()]
    if len(statements) != int(section.group(1)):
        raise ValueError(f"{path}: COMPONENTS declares {section.group(1)}, holds {len(statements)}")
    for statement in statements:
        component = COMPONENT.match(statement)
        if not component:
            raise ValueError(f"{path}: cannot read component '{statement[:80]}'")
        name, master, rest = component.groups()
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in ignored):
            continue
        location = LOCATION.search(rest)
        if not location:
            raise ValueError(f"{path}: {name} is not placed")
        cells[name] = (master, int(location.group(2)), int(location.group(3)), location.group(4))
    return int(units.group(1)), cells


def split_master(master):
    match = THRESHOLD.match(master)
    return (match.group(1), match.group(2)) if match else (master, "")


def verdict(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL':<6} {name:<24} {text}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the A0 layout")
    parser.add_argument("final", help="DEF of the B0 layout")
    parser.add_argument("--ignore", action="append", default=[], help="masters left out, such as fill")
    parser.add_argument("--most-changed-pct", type=float, default=3.0)
    parser.add_argument("--most-move-um", type=float, default=2.0)
    parser.add_argument("--register", default=REGISTER, help="regular expression of register masters")
    arguments = parser.parse_args()

    try:
        start_units, start = read_components(arguments.start, arguments.ignore)
        final_units, final = read_components(arguments.final, arguments.ignore)
    except (OSError, ValueError) as error:
        print(f"FAIL   eco_read                 {error}")
        return 1
    if start_units != final_units or not start:
        print(f"FAIL   eco_read                 units {start_units} and {final_units}, {len(start)} A0 cells")
        return 1

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = []
    swapped = []
    flipped = []
    most_move = 0.0
    moved_cell = ""
    for name in sorted(set(start) & set(final)):
        old_master, old_x, old_y, old_orient = start[name]
        new_master, new_x, new_y, new_orient = final[name]
        old_base, old_vt = split_master(old_master)
        new_base, new_vt = split_master(new_master)
        if old_base != new_base:
            resized.append(name)
        elif old_vt != new_vt:
            swapped.append(name)
        if old_orient != new_orient:
            flipped.append(name)
        move = math.hypot(new_x - old_x, new_y - old_y) / start_units
        if move > most_move:
            most_move = move
            moved_cell = name

    # CHANGES
    for title, names in (("added", added), ("removed", removed), ("resized", resized), ("swapped", swapped)):
        shown = ", ".join(names[:5]) + (" ..." if len(names) > 5 else "")
        print(f"{title:<8} {len(names):6d}  {shown}")
    changed = len(added) + len(removed) + len(resized) + len(swapped)
    share = 100.0 * changed / len(start)
    passed = verdict("eco_changed_cells", share <= arguments.most_changed_pct,
                     f"{changed} of {len(start)} A0 cells ({share:.3f}%, at most {arguments.most_changed_pct:g}%)")

    # MOVES
    where = f" ({moved_cell})" if moved_cell else ""
    passed &= verdict("eco_largest_move", most_move <= arguments.most_move_um,
                      f"{most_move:.3f} um{where} (at most {arguments.most_move_um:g} um)")
    passed &= verdict("eco_flipped_cells", not flipped,
                      f"{len(flipped)} A0 cells turned" + (f" ({flipped[0]} ...)" if flipped else ""))

    # REGISTERS
    # Flop placement is frozen: every A0 register stays, with its master, place and orientation.
    register = re.compile(arguments.register)
    registers = [name for name, cell in start.items() if register.match(cell[0])]
    changed_registers = [name for name in registers if final.get(name) != start[name]]
    shown = ""
    if changed_registers:
        name = changed_registers[0]
        old = start[name]
        new = final.get(name)
        now = "removed" if new is None else f"{new[0]} at ({new[1]} {new[2]}) {new[3]}"
        shown = f" ({name}: {old[0]} at ({old[1]} {old[2]}) {old[3]}, now {now} ...)"
    passed &= verdict("eco_registers_kept", bool(registers) and not changed_registers,
                      f"{len(changed_registers)} of {len(registers)} A0 registers moved, turned, "
                      f"resized or removed{shown}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
