import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--macro", action="append", default=[], help="kit macro with a LEF and no layout")
parser.add_argument("--block", action="append", nargs=3, default=[], metavar=("NAME", "LEF", "GDS"),
                    help="hardened block: its LEF, and its own layout where that GDS exists")
arguments = parser.parse_args()

design = arguments.design
def_file = arguments.def_file
gds_file = arguments.gds_file
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vt_suffixes = ["L", "SL", "R"]
macros = arguments.macro
blocks = {name: (lef, gds) for name, lef, gds in arguments.block}

# DEF READER
# The platform's technology file sets the layer map and the DEF options. Its LEF paths count from the
# folder of the DEF, so every LEF is given here with its full path instead.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vt_suffixes]
    + [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
    + [lef for lef, _ in blocks.values()]
)
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)

# CELL LAYOUTS
# Cells made from their LEF are emptied and filled from the kit's GDS and the blocks' own layouts, except
# the vias that the DEF itself defines. A block without a GDS stays the abstract that its LEF gives
# (outline and pins). The kit's macros have no layout and stay empty.
with_layout = {name for name, (_, gds) in blocks.items() if os.path.exists(gds)}
for cell in layout.each_cell():
    if cell.name == design or cell.name.startswith("VIA_"):
        continue
    if cell.name in blocks and cell.name not in with_layout:
        continue
    cell.clear()
for vt in vt_suffixes:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# A block's layout is copied in from a layout of its own, so that its vias and cells keep their own
# geometry where a name is also used above it
for name in sorted(with_layout):
    block_layout = db.Layout()
    block_layout.read(blocks[name][1])
    layout.cell(name).copy_tree(block_layout.cell(name))

result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name not in macros]
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    sys.exit(f"cells with no layout: {empty[:10]}; cells outside {design}: {orphans[:10]}")

# PIN METAL
# The DEF reader puts the port shapes on the pin datatype (251) only, which is not mask metal. They are
# drawn on the metal datatype too, so that the level above lands its wires on real metal.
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
sources = ", ".join(f"{name} from {blocks[name][1] if name in with_layout else 'its LEF abstract'}" for name in blocks)
print(f"{gds_file}: {design} with {len(list(result.each_cell())) - 1} cells" + (f", {sources}" if sources else ""))
