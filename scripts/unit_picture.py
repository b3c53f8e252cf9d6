import os
import re
import textwrap
from collections import Counter, defaultdict
import pya

# LIBRARY CELLS
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
sizes = {}
classes = {}
for name in (
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_256x256.lef",
):
    with open(os.path.join(platform, "lef", name)) as lef:
        master = None
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["CLASS"] and master and master not in classes:
                classes[master] = " ".join(words[1:]).rstrip(" ;")
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))

# DEF
# Only the connections of each net are read; its routing is skipped.
components = []
straps = []
nets = []
section = None
reading_pins = False
die = None
connection = re.compile(r"\( (\S+) \S+ \)")
stripe = re.compile(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
with open(os.environ["DEF"]) as design:
    for line in design:
        text = line.strip()
        if section is None:
            if text.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", text)]
                die = pya.Box(*numbers[:4])
            for key in ("COMPONENTS", "SPECIALNETS", "NETS"):
                if text.startswith(key + " "):
                    section = key
            continue
        if text.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            if text.startswith("- "):
                words = text.split()
                place = words.index("(")
                components.append((words[1].replace("\\", ""), words[2], int(words[place + 1]),
                                   int(words[place + 2]), words[place + 4]))
        elif section == "SPECIALNETS":
            if text.startswith("- "):
                net = text.split()[1]
            shape = stripe.search(text)
            if shape:
                width, x1, y1, x2, y2 = shape.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                straps.append((net, int(width), int(x1), int(y1), int(x2), int(y2)))
        else:
            if text.startswith("- "):
                nets.append([])
                reading_pins = True
                text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
            if reading_pins:
                names = connection.findall(text.split("+")[0])
                nets[-1].extend(name.replace("\\", "") for name in names if name != "PIN")
                reading_pins = "+" not in text and not text.endswith(";")

if not straps:
    raise RuntimeError("no M9 stripes in " + os.environ["DEF"])

# UNITS
# A unit is the first level of an instance name, separated by "/" or by "." after flat synthesis.
prefix = re.compile(r"^([A-Za-z]\w*(?:\[\d+\])?)[/.]")
unit = {}
cells = []
macros = []
for name, master, x, y, orientation in components:
    if master not in sizes:
        raise RuntimeError(f"no LEF size for {master} ({name})")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + width, y + height)
    if classes[master] == "BLOCK":
        macros.append((name, master, box))
    elif classes[master] not in ("CORE SPACER", "CORE WELLTAP"):
        cells.append((name, box))
    named = prefix.match(name)
    if named:
        unit[name] = named.group(1)

# Cells without a unit in their name (combinational gates after flat synthesis, repair and clock
# tree buffers) take the unit that most named cells on their nets belong to. Where none is on their
# own nets, the named cells on the nets of their neighbours vote instead.
nets_of = defaultdict(list)
for index, members in enumerate(nets):
    for member in members:
        nets_of[member].append(index)


def neighbours(name):
    return {member for index in nets_of[name] for member in nets[index] if member != name}


def vote(names):
    votes = Counter(unit[member] for name in names for index in nets_of[name]
                    for member in nets[index] if member != name and member in unit)
    if not votes:
        return None
    return min(votes, key=lambda candidate: (-votes[candidate], candidate))


shade = {}
counts = Counter()
for name, box in cells:
    if name in unit:
        shade[name] = unit[name]
        counts["own"] += 1
        continue
    shade[name] = vote([name])
    if shade[name] is None:
        shade[name] = vote(neighbours(name))
        counts["two" if shade[name] else "none"] += 1
    else:
        counts["one"] += 1

# COLOURS
# Neighbouring channels alternate between darker and lighter tones, so that two adjacent regions
# of one family stay apart.
families = {
    "u_chan_arb": ["#1f4e9c", "#8fbfe0", "#0f7f8c", "#a6e0e6", "#3a6fd8", "#bcc8f0", "#17a2b8", "#6f93b8"],
    "u_landing_port": ["#d95f02", "#fdbf6f", "#8c510a", "#f4a582", "#e08214", "#dfc27d", "#a6611a", "#fdd49e"],
    "u_die_queue": ["#1b7837", "#a6dba0", "#5aae61", "#d9f0a0"],
    "u_splitter": ["#b5b82a"],
    "u_delivery": ["#e377c2"],
    "u_landing": ["#8e6bbf"],
    "u_regs": ["#8c564b"],
    "u_ring_node": ["#c51b7d"],
    "u_ring_reset_sync": ["#7b4173"],
    "u_clk_ctrl": ["#ffd92f"],
}
spare = ["#74c476", "#fd8d3c", "#9e9ac8", "#e7ba52", "#17becf", "#bcbd22"]
grey = "#a8a8a8"
strap_colours = {"VDD": "#e00000", "VSS": "#000000"}


def family(name):
    return name.split("[")[0]


def unit_order(name):
    index = re.search(r"\[(\d+)\]", name)
    rank = list(families).index(family(name)) if family(name) in families else len(families)
    return (rank, family(name), int(index.group(1)) if index else 0)


units = sorted(set(shade.values()) - {None}, key=unit_order)
colour = {}
others = 0
for name in units:
    if family(name) in families:
        tones = families[family(name)]
        colour[name] = tones[unit_order(name)[2] % len(tones)]
    else:
        colour[name] = spare[others % len(spare)]
        others += 1

# DRAWING
# Layers are drawn in the order they are made: cells, then macros, straps and labels.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("cowbell")
layers = {}
looks = {}


def layer(key, fill, frame=None, width=1, dither=0):
    if key not in layers:
        number = len(layers) + 1
        layers[key] = layout.layer(number, 0)
        looks[number] = (fill, frame or fill, width, dither)
    return layers[key]


for name in units:
    layer(name, colour[name])
layer(None, grey)
for name, box in cells:
    top.shapes(layers[shade[name]]).insert(box)

for name, master, box in macros:
    top.shapes(layer("macro", "#f2f2f2", "#303030", 2)).insert(box)
top.shapes(layer("die", "#ffffff", "#808080", 1, 1)).insert(die)

# Straps are drawn dotted, so that the cells below them still show.
for net, colour_of_net in strap_colours.items():
    layer(net, colour_of_net, dither=2)
for net, width, x1, y1, x2, y2 in straps:
    if net in strap_colours:
        top.shapes(layers[net]).insert(pya.Box(x1 - width // 2, y1, x2 + width // 2, y2))

# MACRO LABELS
# The labels are drawn as shapes, so that they can stand upright in the narrow SRAMs, on a white
# ground that keeps them readable across the straps.
generator = pya.TextGenerator.default_generator()
halo = layer("halo", "#ffffff")
ink = layer("ink", "#202020")
for name, master, box in macros:
    bank = re.search(r"g_bank\[(\d+)\]", name)
    queue = re.match(r"u_die_queue\[(\d+)\]", name)
    if bank:
        label = "bank " + bank.group(1)
    elif queue:
        label = "die queue " + queue.group(1)
    elif "u_table" in name:
        label = "table"
    else:
        label = master
    glyphs = generator.text(label, layout.dbu, 6.5, False, 0.06)
    glyphs.move(-glyphs.bbox().center().x, -glyphs.bbox().center().y)
    if box.width() < glyphs.bbox().width():
        glyphs.transform(pya.Trans.R90)
    glyphs.move(box.center().x, box.center().y)
    top.shapes(halo).insert(glyphs.bbox().enlarged(1000, 1000))
    top.shapes(ink).insert(glyphs)

# LEGEND
# The frame of a text layer draws a dot at each text's origin, so it is left white.
def caption(text, x, y):
    shape = pya.Text(text, x, y)
    shape.valign = pya.Text.VAlignCenter
    top.shapes(layer("caption", "#ffffff")).insert(shape)


# Each family of units starts a column of its own where it fits no more in the current one.
rows = 8
row = 8000
swatch = 5000
entries = [(name, name) for name in units]
entries += [(None, "no unit found"), ("VDD", "VDD strap, M9"), ("VSS", "VSS strap, M9"), ("macro", "SRAM macro")]
columns = [[]]
for key, text in entries:
    members = [other for other, _ in entries if family(str(other)) == family(str(key))]
    if len(columns[-1]) == rows or (key == members[0] and len(columns[-1]) + len(members) > rows):
        columns.append([])
    columns[-1].append((key, text))

column_width = die.width() // len(columns)
legend_top = die.bottom - 6000
for number, column in enumerate(columns):
    for position, (key, text) in enumerate(column):
        x = die.left + number * column_width
        y = legend_top - (position + 1) * row
        top.shapes(layers[key]).insert(pya.Box(x, y, x + swatch, y + swatch))
        caption(text, x + swatch + 2000, y + swatch // 2)

note = (f"Cells are shaded by the unit their instance name begins with ({counts['own']:,}). "
        f"A cell without one takes the unit of most named cells on its own nets ({counts['one']:,}), "
        f"or else on its neighbours' nets ({counts['two']:,}). The other {counts['none']:,} are grey.")
lines = textwrap.wrap(note, 82)
legend_bottom = legend_top - (rows + 1) * row
for number, line in enumerate(lines):
    caption(line, die.left, legend_bottom - number * row)
picture = pya.Box(die.left - 3000, legend_bottom - len(lines) * row, die.right + 3000, die.top + 3000)

print(f"cells {len(cells)}: own name {counts['own']}, own nets {counts['one']}, neighbours' nets "
      f"{counts['two']}, grey {counts['none']}; macros {len(macros)}; straps {len(straps)}")
for name in units:
    print(f"{name:20} {list(shade.values()).count(name):6} {colour[name]}")

# IMAGE
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-font", "0")
view.set_config("text-color", "#202020")
view.add_missing_layers()
for node in view.each_layer():
    fill, frame, width, dither = looks[node.source_layer]
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.width = width
    node.dither_pattern = dither
view.max_hier()

# The screen font of the legend grows as the resolution falls: 0.22 with twofold oversampling gives
# letters about 18 px wide, which stay readable when the picture is shown at half its width.
width = 1600
height = round(width * picture.height() / picture.width())
view.save_image_with_options(os.environ["IMAGE"], width, height, 0, 2, 0.22, picture.to_dtype(layout.dbu), False)
