# Layout picture of the routed chip

import os
import pya

width = int(os.environ.get("PICTURE_WIDTH", "800"))
layers = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/sg13g2.lyp"

# load the chip with the kit's layer colours
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layers)
layout = view.cellview(0).layout()
top = layout.top_cells()[0]
view.cellview(0).cell = top
print("picture: read %s, top cell %s" % (gds, top.name))

# Show Metal4 and above in their drawing datatypes, so that the routing and
# the grid show over the macros and the fill (datatype 22) stays hidden.
shown = {(50, 0), (67, 0), (126, 0), (134, 0), (189, 4), (39, 0)}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    info = layout.get_info(props.layer_index()) if props.layer_index() >= 0 else None
    props.visible = info is not None and (info.layer, info.datatype) in shown
    node.next()
view.max_hier()
view.zoom_fit()
view.save_image(out, width, width)
print("picture: wrote %s, %d pixels square" % (out, width))
