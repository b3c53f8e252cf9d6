import os
import re
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_256x256.lef",
)]
config.read_lef_with_def = False

view = pya.LayoutView()
index = view.load_layout(os.environ["DEF"], options, True)
layout = view.cellview(index).layout()
top = layout.top_cell()

# MACROS AND DIE
# Macros are drawn as frames, and every standard cell is left out of the picture.
frames = layout.layer(998, 0)
for instance in top.each_inst():
    box = instance.dbbox()
    if box.width() > 10.0 and box.height() > 10.0:
        top.shapes(frames).insert(box)
top.shapes(frames).insert(top.dbbox())

# OVERFLOW MARKERS
# Each gcell edge over capacity in the router's report is drawn as a box three gcells wide.
marker = layout.layer(999, 0)
pattern = re.compile(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
with open(os.environ["CONGESTION"]) as report:
    for overflow, left, bottom, right, top_edge in pattern.findall(report.read()):
        box = pya.DBox(float(left), float(bottom), float(right), float(top_edge)).enlarged(0.6, 0.6)
        top.shapes(marker).insert(box)

view.add_missing_layers()
for node in view.each_layer():
    if node.source_layer == 999:
        node.fill_color = 0xff0000
        node.frame_color = 0xff0000
        node.dither_pattern = 0
    elif node.source_layer == 998:
        node.frame_color = 0x404040
        node.dither_pattern = 1
    else:
        node.visible = False
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(os.environ["IMAGE"], 900, 800)
