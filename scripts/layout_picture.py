"""Draws the boxes written by scripts/layout_picture.tcl as a PNG with KLayout."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

STYLE = {
    "die": 0x000000,
    "blockage": 0xe0c060,
    "macro": 0x3060c0,
    "logic": 0x60a060,
    "flop": 0xc04040,
    "buffer": 0xa0a0a0,
    "pin": 0xff00ff,
}

boxes, picture = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(STYLE, 1)}

with open(boxes) as lines:
    for line in lines:
        kind, *values = line.split()
        x0, y0, x1, y1 = map(int, values)
        if kind == "die":
            width = 3000
            for edge in [(x0, y0, x1, y0 + width), (x0, y1 - width, x1, y1), (x0, y0, x0 + width, y1), (x1 - width, y0, x1, y1)]:
                top.shapes(layers[kind]).insert(db.Box(*edge))
            continue
        if kind == "pin":
            # Pins are enlarged so that they show at this scale.
            x0, y0, x1, y1 = x0 - 6000, y0 - 6000, x1 + 6000, y1 + 6000
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for kind, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = STYLE[kind]
    properties.frame_color = STYLE[kind]
    properties.dither_pattern = 2 if kind == "blockage" else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(picture, 900, 600)
if not os.path.getsize(picture):
    sys.exit("no picture written")
