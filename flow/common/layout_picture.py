import sys

import klayout.db as db
import klayout.lay as lay

design, gds_file, png_file, width_pixels = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

# Routing layers of the kit's layer map, drawn from the lowest up over the cells' outlines
METALS = [
    ("M2", 20, 0x4060E0),
    ("M3", 30, 0x30A050),
    ("M4", 40, 0xE0A020),
    ("M5", 50, 0xD04040),
    ("M6", 60, 0x8040C0),
    ("M7", 70, 0x20A0A0),
]
CELLS = 0
SUPPLY = 1
SUPPLY_NETS = {"VDD", "VSS"}

layout = db.Layout()
layout.read(gds_file)
top = layout.cell(design)

# A flat picture of the top cell's own wires and a box for each cell, so that the cells' inner metal
# hides nothing. The DEF reader names each wire's net in property 1, and the supply grid is drawn pale
# under the signal wires.
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(design)
for instance in top.each_inst():
    canvas.shapes(picture.layer(CELLS, 0)).insert(instance.bbox())
for name, number, colour in METALS:
    for shape in top.shapes(layout.layer(number, 0)).each():
        layer = SUPPLY if shape.property(1) in SUPPLY_NETS else number
        canvas.shapes(picture.layer(layer, 0)).insert(shape.bbox())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()

properties = lay.LayerPropertiesNode()
properties.source = f"{CELLS}/0@1"
properties.frame_color = 0xB0B0B0
properties.fill_color = 0xF0F0F0
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = f"{SUPPLY}/0@1"
properties.frame_color = 0xD8D8E8
properties.fill_color = 0xE4E4F0
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
for name, number, colour in METALS:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

outline = top.dbbox()
view.zoom_box(outline)
height_pixels = round(width_pixels * outline.height() / outline.width())
view.save_image(png_file, width_pixels, height_pixels)
