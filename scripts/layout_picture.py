import os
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
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()

# A routed layout hides the cell outlines and threshold layers of the filled rows, so that the wires
# and the macros show.
if os.environ.get("ROUTED") == "1":
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        name = properties.source.split()[0]
        if name == "OUTLINE" or "VT" in name:
            properties.visible = False
            view.set_layer_properties(layer, properties)
        layer.next()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(os.environ["IMAGE"], 900, 800)
