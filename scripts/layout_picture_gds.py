"""Renders a GDS to a PNG with KLayout."""
import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1500

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
layout = view.cellview(0).layout()
top = layout.top_cell()
view.select_cell(top.cell_index(), 0)

# LAYERS
# sky130 GDS numbers: met2 69/20 to met5 72/20 and the cell boundary 235/4.
# met1, mostly rails, is left out. Signal metals are drawn solid, met5 straps
# and outlines as frames.
colors = {
    (69, 20): "#e03030", (70, 20): "#30a030",
    (71, 20): "#c08000", (72, 20): "#808080", (235, 4): "#000000",
}
view.clear_layers()
for (layer, datatype), color in colors.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 1 if layer in (72, 235) else 0
    node.transparent = False
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"{png}: {width} x {height} from {gds}")
