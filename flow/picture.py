import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram_256x128.lef",
    "fakeram7_256x32.lef",
]

# LAYERS
# Cells are coloured by threshold voltage through their implant layers.
shown = [
    ("32/0", 0x606060, 0x808080, 2),   # placement blockage over the notch
    ("31/0", 0x404040, 0xc0c0c0, 1),   # die and cell outlines
    ("1/3", 0x2e7d32, 0x2e7d32, 0),    # LVT
    ("3/3", 0xc8a000, 0xc8a000, 0),    # RVT
    ("5/3", 0xd03030, 0xd03030, 0),    # SLVT
    ("18/3", 0x3050c0, 0x6080ff, 0),   # fakeram bodies
    ("28/0", 0x8040a0, 0x8040a0, 5),   # M9 supply straps
    ("18/2", 0xffffff, 0xffffff, 0),   # M4 pins
    ("20/2", 0xffffff, 0xffffff, 0),   # M5 pins
]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [platform + name for name in lefs]

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.clear_layers()
for source, fill, frame, pattern in shown:
    node = pya.LayerPropertiesNode()
    node.source = source + "@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 1600, 820)
