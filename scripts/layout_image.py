import sys

import klayout.db as db
import klayout.lay as lay

boxes, image, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# drawing order and colour of each kind of box
kinds = {
    "die": 0xffffff,
    "cell": 0xb0c4de,
    "flop": 0x4682b4,
    "macro": 0xe07b39,
    "strap": 0x2ca02c,
    "pin": 0x000000,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds)}
with open(boxes) as stream:
    for line in stream:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.clear_layers()
for number, (kind, colour) in enumerate(kinds.items()):
    properties = lay.LayerPropertiesNode()
    properties.source_layer = number
    properties.source_datatype = 0
    properties.fill_color = colour
    properties.frame_color = 0x404040 if kind in ("die", "macro") else colour
    properties.dither_pattern = 0
    properties.transparent = kind == "strap"
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
die = layout.top_cell().bbox()
view.save_image(image, width, int(width * die.height() / die.width()))
