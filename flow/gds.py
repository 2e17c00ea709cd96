"""Streams the final layout to GDS.

Run as: DEF=... GDS=... klayout -zz -r flow/gds.py

The DEF is read with the kit's KLayout technology (layer map and LEF/DEF
options), with every LEF given by its absolute path, so that vias and cells
resolve wherever the DEF lies. Standard cells take their layout from the
kit's GDS libraries. The fakeram macros have no GDS in the kit, so their LEF
view (outline, pins) stands in for them, as the kit's own flow does.
The script fails if a standard cell is left without layout.
"""

import os
import sys

import pya

flow_home = os.environ["FLOW_HOME"]
platform = os.path.join(flow_home, "platforms", "asap7")
def_path = os.environ["DEF"]
gds_path = os.environ["GDS"]
top = os.environ.get("TOP", "seymouria_dpd")

tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
    for vt in ("L", "R", "SL")
]
macro_lefs = [
    os.path.join(platform, "lef", f"{name}.lef")
    for name in ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32")
]
cell_gds = [
    os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
    for vt in ("L", "R", "SL")
]

# CELL_GDS replaces the kit's cell libraries; the fault test gives it empty.
if "CELL_GDS" in os.environ:
    cell_gds = os.environ["CELL_GDS"].split()

for path in [def_path, tech_lef] + cell_lefs + macro_lefs + cell_gds:
    if not os.path.isfile(path):
        print(f"ERROR missing input {path}")
        sys.exit(1)

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [tech_lef] + cell_lefs + macro_lefs
config.macro_layout_files = cell_gds
config.macro_resolution_mode = 0
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"ERROR the DEF has no cell {top}")
    sys.exit(1)

# Every standard cell used must have drawn layout on the device layers
# (active, gate or M1); only the fakerams may stand as LEF views.
device_layers = []
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if (info.layer, info.datatype) in ((1, 0), (7, 0), (19, 0)):
        device_layers.append(layer_index)
missing = []
for cell_index in top_cell.called_cells():
    cell = layout.cell(cell_index)
    name = cell.name
    if name.startswith("fakeram"):
        continue
    if not name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
        continue
    drawn = any(not cell.bbox_per_layer(index).empty() for index in device_layers)
    if not drawn:
        missing.append(name)
if missing:
    print(f"ERROR {len(missing)} cells without layout, for example {missing[:5]}")
    sys.exit(1)

layout.write(gds_path)
print(f"GDS {gds_path} top {top} cells {len(list(top_cell.called_cells()))}")
