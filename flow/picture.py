"""Draws a layout picture with KLayout.

    DEF=... PNG=... klayout -zz -r flow/picture.py   placed database: cells by
                                                     threshold voltage
    GDS=... PNG=... klayout -zz -r flow/picture.py   routed GDS: wiring on M2
                                                     to M7, M9 supply straps

Layer numbers of the GDS are those of the kit's KLayout layer map
(flow/gds.py). A DEF is read with the kit's LEFs, whose layers KLayout
numbers in reading order.
"""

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

# LAYERS: source, fill, frame, dither pattern
placed = [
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
routed = [
    ("235/0", 0x404040, 0x909090, 1),  # die, macro and cell outlines
    ("20/0", 0x303060, 0x303060, 0),   # M2
    ("30/0", 0x305030, 0x305030, 0),   # M3
    ("40/0", 0x3070c0, 0x3070c0, 0),   # M4
    ("50/0", 0x40a040, 0x40a040, 0),   # M5
    ("60/0", 0xd09020, 0xd09020, 0),   # M6
    ("70/0", 0xd04040, 0xd04040, 0),   # M7
    ("90/0", 0x8040a0, 0x8040a0, 5),   # M9 supply straps
]

view = pya.LayoutView()
if "GDS" in os.environ:
    view.load_layout(os.environ["GDS"], True)
    shown = routed
else:
    options = pya.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = [platform + name for name in lefs]
    view.load_layout(os.environ["DEF"], options, True)
    shown = placed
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
