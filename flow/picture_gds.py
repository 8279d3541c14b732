# Picture of the final GDS for the README: macros, the routing layers and the grid
import pya

layout = pya.Layout()
layout.read(gds)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.load_layer_props(lyp)
# Cell interiors and the lower signal layers are left out, so the picture
# shows the upper wiring, where the clock trunk runs, and the grid: M4
# (macro pins) grey, M5 blue, M6 green, M7 orange, M9 straps as purple
# outlines (GDS layers of the platform's map, drawing datatype).
styles = {40: 0xb0b0b0, 50: 0x3060d0, 60: 0x30a050, 70: 0xe08020, 90: 0x8040a0}
for properties in view.each_layer():
    source = properties.source.split("@")[0]
    layer, _, datatype = source.partition("/")
    number = int(layer) if layer.isdigit() else -1
    properties.visible = number in styles and datatype == "0"
    if properties.visible:
        properties.fill_color = styles[number]
        properties.frame_color = styles[number]
        properties.dither_pattern = 1 if number == 90 else 0
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 620)
