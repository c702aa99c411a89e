import os
import sys

import klayout.db as db

design, def_file, gds_file, lane_lef, lane_gds = sys.argv[1:6]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vt_suffixes = ["L", "SL"]
srams = ["fakeram7_64x256", "fakeregfile_128x64"]

# DEF READER
# The platform's technology file sets the layer map and the DEF options. Its LEF paths count from the
# folder of the DEF, so every LEF is given here with its full path instead.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vt_suffixes]
    + [os.path.join(platform, "lef", f"{sram}.lef") for sram in srams]
    + [lane_lef]
)
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)

# CELL LAYOUTS
# Cells made from their LEF are emptied and filled from the kit's GDS and the lane's own layout. Without a
# lane GDS the lane stays the abstract that its LEF gives (outline and pins). The kit's SRAMs have no
# layout and stay empty.
lane_has_layout = os.path.exists(lane_gds)
for cell in layout.each_cell():
    if cell.name == design or cell.name.startswith("VIA_"):
        continue
    if cell.name == "smc_lane" and not lane_has_layout:
        continue
    cell.clear()
for vt in vt_suffixes:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# The lane's layout is copied in from a layout of its own, so that its vias and cells keep their own
# geometry where a name is also used at the top
if lane_has_layout:
    lane_layout = db.Layout()
    lane_layout.read(lane_gds)
    layout.cell("smc_lane").copy_tree(lane_layout.cell("smc_lane"))

result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name not in srams]
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    sys.exit(f"cells with no layout: {empty[:10]}; cells outside {design}: {orphans[:10]}")

# PIN METAL
# The DEF reader puts the port shapes on the pin datatype (251) only, which is not mask metal. They are
# drawn on the metal datatype too, so that chip integration lands its wires on real metal.
pin_datatype = 251
for index in result.layer_indexes():
    info = result.get_info(index)
    if info.datatype != pin_datatype:
        continue
    metal = result.layer(info.layer, 0)
    top.shapes(metal).insert(top.shapes(index))

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
result.write(gds_file, options)
lane_source = lane_gds if lane_has_layout else "its LEF abstract"
print(f"{gds_file}: {design} with {len(list(result.each_cell())) - 1} cells, lanes from {lane_source}")
