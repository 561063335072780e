# ============================================================================
# gds_picture.py  Layout picture of a GDS
# ============================================================================

import sys

import klayout.lay as lay

gds_file, png_file, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

# All layers, drawn from the top cell down to the standard cells' shapes
view = lay.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Only the metals show, each in a colour of its own, since the base layers of
# the cells would cover the routing
metals = {19: "#1f77b4", 20: "#d62728", 30: "#2ca02c", 40: "#9467bd", 50: "#ff7f0e",
          60: "#17becf", 70: "#8c564b", 80: "#e377c2", 90: "#7f7f7f"}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    number = node.source_layer
    node.visible = number in metals
    if number in metals:
        node.fill_color = int(metals[number][1:], 16)
        node.frame_color = int(metals[number][1:], 16)
        node.dither_pattern = 1
    layers.next()
view.zoom_fit()
view.save_image(png_file, width, height)
print(f"{png_file}: {width} x {height}")
