# Picture of the final GDS for the README: macros, the routing layers and the grid
import pya

layout = pya.Layout()
layout.read(gds)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.load_layer_props(lyp)
# Cell interiors (diffusion to M1) are left out, so the picture shows the
# wiring: M2 to M7 for signals and M9 for the grid (GDS layers of the
# platform's map, drawing datatype).
shown = {20, 30, 40, 50, 60, 70, 90}
for properties in view.each_layer():
    source = properties.source.split("@")[0]
    layer, _, datatype = source.partition("/")
    properties.visible = layer.isdigit() and int(layer) in shown and datatype == "0"
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 620)
