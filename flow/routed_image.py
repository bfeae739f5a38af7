import sys

import klayout.db as db
import klayout.lay as lay

# usage: routed_image.py GDS LYP PNG
gds_path, lyp_path, png_path = sys.argv[1], sys.argv[2], sys.argv[3]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, True)
view.load_layer_props(lyp_path)
view.max_hier()

# signal layers only (Metal2 to Metal5 drawing); the TopMetal grid, fill and device layers hide the routing
shown = {(10, 0), (30, 0), (50, 0), (67, 0)}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    iterator.next()

view.zoom_fit()
view.save_image(png_path, 1600, 1244)
print(f"wrote {png_path}")
