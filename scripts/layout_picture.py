# Layout picture
# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd lyp=LYP -rd out=PNG
# Draws the routed GDS with the platform's layer colours, metals only above M1,
# so that SRAMs, power straps and the routing show at the size of the README.

import pya

WIDTH = 900

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()

# Hide the device layers and the pins' text
# The platform names each layer "NUMBER / DATATYPE NAME PURPOSE".
shown = ["%s drawing" % name for name in ("M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")]
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = " ".join(node.name.split())
    node.visible = any(name.endswith(" " + layer) for layer in shown) or "oundary" in name
    view.set_layer_properties(iterator, node)
    iterator.next()

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.box()
height = int(WIDTH * box.height() / box.width())
view.save_image(out, WIDTH, height)
print("layout_picture: wrote %s (%d x %d)" % (out, WIDTH, height))
