"""Draws, from two box lists written by eco/eco_picture.tcl (release 1.0's
final database and the ECO's), the die and macros and the cells that the ECO
added (red) and removed (blue), as a PNG with KLayout. Each cell is drawn as
a 16 um square so that it shows on the whole die."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

STYLE = {"die": 0x000000, "macro": 0xb0c4e0, "removed": 0x2040ff, "added": 0xe02020}
MARK = 8000  # half width of a cell's mark, in nm

released_boxes, eco_boxes, picture = sys.argv[1:4]


def read(path):
    shapes = {"die": [], "macro": [], "cell": {}}
    with open(path) as lines:
        for line in lines:
            kind, name, *values = line.split()
            box = tuple(map(int, values))
            if kind == "cell":
                shapes["cell"][name] = box
            else:
                shapes[kind].append(box)
    return shapes


released, eco = read(released_boxes), read(eco_boxes)
if not released["cell"] or not eco["die"]:
    sys.exit("no cells or no die read")
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(STYLE, 1)}
x0, y0, x1, y1 = eco["die"][0]
width = 3000
for edge in [(x0, y0, x1, y0 + width), (x0, y1 - width, x1, y1), (x0, y0, x0 + width, y1), (x1 - width, y0, x1, y1)]:
    top.shapes(layers["die"]).insert(db.Box(*edge))
for box in eco["macro"]:
    top.shapes(layers["macro"]).insert(db.Box(*box))
marks = {"added": [eco["cell"][n] for n in eco["cell"] if n not in released["cell"]],
         "removed": [released["cell"][n] for n in released["cell"] if n not in eco["cell"]]}
for kind, boxes in marks.items():
    for bx0, by0, bx1, by1 in boxes:
        x, y = (bx0 + bx1) // 2, (by0 + by1) // 2
        top.shapes(layers[kind]).insert(db.Box(x - MARK, y - MARK, x + MARK, y + MARK))
print(f"eco picture: {len(marks['added'])} cells added, {len(marks['removed'])} removed")
if not marks["added"] and not marks["removed"]:
    sys.exit("no added or removed cell to draw")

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
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(picture, 900, 600)
if not os.path.getsize(picture):
    sys.exit("no picture written")
