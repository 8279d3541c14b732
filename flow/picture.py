# Layout picture for the README, drawn from the outlines that flow/picture.tcl writes
import pya

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("l1d")
kinds = ["die", "cell", "flop", "macro", "pin"]
layers = {kind: picture.layer(pya.LayerInfo(index, 0, kind)) for index, kind in enumerate(kinds)}
regions = {kind: pya.Region() for kind in kinds}
with open(boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        box = pya.Box(*map(int, corners))
        regions[kind].insert(box.enlarged(400, 400) if kind == "pin" else box)
for kind in kinds:
    canvas.shapes(layers[kind]).insert(regions[kind].merged())

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
styles = {"die": (0xf2f2f2, 0x606060), "cell": (0x4a7fd0, 0x4a7fd0), "flop": (0xd08a2c, 0xd08a2c),
          "macro": (0xa8a8a8, 0x303030), "pin": (0xc02020, 0xc02020)}
for properties in view.each_layer():
    kind = picture.get_info(properties.layer_index()).name
    properties.fill_color, properties.frame_color = styles[kind]
    properties.dither_pattern = 0
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 620)
