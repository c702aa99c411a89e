import sys

import klayout.db as db
import klayout.lay as lay

# Fill colour of each class of shape, as the placement script names them
COLOURS = {
    "logic": 0xB0B0B0,
    "tap": 0x404040,
    "macro": 0x7F5FBF,
    "pin": 0xFF0000,
}
DOMAIN_COLOURS = [0x3070D0, 0x30A050, 0xE07020, 0xA040A0, 0x20A0A0, 0xC03030]

boxes_file, png_file, width_pixels = sys.argv[1], sys.argv[2], int(sys.argv[3])

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
outline = None
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *numbers = line.split()
        box = db.DBox(*map(float, numbers))
        if kind == "outline":
            outline = box
            continue
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-color", "#000000")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
# Clock domains take colours in the order of their port names, so that every run draws them alike.
# Pins are drawn last, over the port flops beside them.
domains = sorted(kind for kind in layers if kind not in COLOURS)
colours = COLOURS | dict(zip(domains, DOMAIN_COLOURS))
order = ["logic", *domains, "tap", "macro", "pin"]
for kind in [kind for kind in order if kind in layers]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[kind]).layer}/0@1"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 0
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(outline)
height_pixels = round(width_pixels * outline.height() / outline.width())
view.save_image(png_file, width_pixels, height_pixels)
