import os
import sys

import klayout.db as db

design, def_file, gds_file = sys.argv[1], sys.argv[2], sys.argv[3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vt_suffixes = ["L", "SL"]

# DEF READER
# The platform's technology file sets the layer map and the DEF options. Its LEF paths count from the
# folder of the DEF, so the LEF files are given here with their full paths instead.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vt_suffixes
]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)

# CELL LAYOUTS
# The DEF reader makes each cell from its LEF. Those are emptied and filled from the kit's GDS, except
# the vias that the DEF itself defines.
for cell in layout.each_cell():
    if cell.name != design and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vt_suffixes:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    sys.exit(f"cells with no layout: {empty[:10]}; cells outside {design}: {orphans[:10]}")

# PIN METAL
# The DEF reader puts the port shapes on the pin datatype (251) only, which is not mask metal. They are
# drawn on the metal datatype too, so that the top level lands its wires on real metal.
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
print(f"{gds_file}: {design} with {len(list(result.each_cell())) - 1} cells")
