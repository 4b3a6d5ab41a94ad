import os

import pya

layers = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
# -rd width=N sets the picture's width in pixels
try:
    width = int(width)
except NameError:
    width = 1500

view = pya.LayoutView()
view.load_layout(source, False)
view.load_layer_props(layers)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# metal and the macro outlines only, so that the routing and the floorplan read at this size
shown = {(10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0), (189, 4)}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    node.visible = (node.source_layer, node.source_datatype) in shown
    view.set_layer_properties(iterator, node)
    iterator.next()

view.max_hier()
view.zoom_fit()
cell = view.active_cellview().layout().top_cell().bbox()
height = int(width * cell.height() / cell.width())
view.save_image(target, width, height)
print(f"image: {target}, {width} x {height}")
