import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]

# KINDS
# Layer and colour of each kind of box, drawn in this order
kinds = {
    "die": (0, 0xffffff),
    "cell": (1, 0x6a9fd4),
    "macro": (2, 0x505050),
    "M6": (3, 0xd8a850),
    "M7": (4, 0xc06060),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0, kind) for kind, (number, colour) in kinds.items()}
with open(boxes) as listing:
    for line in listing:
        kind, *corners = line.split()
        if kind in layers:
            top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.show_layout(layout, False)
properties = view.begin_layers()
while not properties.at_end():
    style = properties.current().dup()
    colour = kinds[style.source.split()[0]][1]
    style.fill_color = colour
    style.frame_color = 0x000000 if style.source.startswith("die") else colour
    style.dither_pattern = 0
    style.transparent = style.source.startswith(("M6", "M7"))
    view.set_layer_properties(properties, style)
    properties.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
die = top.dbbox()
width = 900
view.save_image(picture, width, int(width * die.height() / die.width()))
