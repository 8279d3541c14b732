# Layout picture for the README, drawn from the shapes that flow/picture_shapes.py writes
import os

import pya

WIDTH = 1200
HEIGHT = 820
MARGIN = 14
TEXT = 13
LABEL = 16

if not os.path.isfile(shapes):
    raise RuntimeError(f"picture: no shapes file {shapes}")

# shapes file
boxes = {}
lines = {}
labels = []
captions = []
settings = {}
with open(shapes) as handle:
    for line in handle:
        kind, _, rest = line.rstrip("\n").partition(" ")
        if kind == "caption":
            captions.append(rest)
            continue
        if kind in ("units", "trunk_layers", "strap_layer"):
            settings[kind] = rest
            continue
        fields = rest.split(" ", 4)
        corners = list(map(int, fields[:4]))
        if kind in ("strap", "trunk", "trunk_low", "flyline", "leaf"):
            lines.setdefault(kind, []).append(corners)
        else:
            boxes.setdefault(kind, []).append(pya.Box(*corners))
            if kind == "macro":
                labels.append((pya.Box(*corners), fields[4]))
if len(boxes.get("die", [])) != 1 or not boxes.get("macro") or not boxes.get("cell"):
    raise RuntimeError(f"picture: {shapes} holds no die, macros or cells")

picture = pya.Layout()
picture.dbu = 1.0 / int(settings["units"])
canvas = picture.create_cell("picture")
dbu = picture.dbu
die = boxes["die"][0]

# drawing order, bottom to top
order = ["cell", "flop", "macro", "strap", "leaf", "flyline", "trunk_low", "trunk", "gate", "pin", "die", "label",
         "legend_text"]
layers = {kind: picture.layer(pya.LayerInfo(number + 1, 0, kind)) for number, kind in enumerate(order)}

# legend, for what was drawn
low, high = settings["trunk_layers"].split()
legend = [
    ("cell", "standard cells"),
    ("flop", "flops"),
    ("gate", "clock gates"),
    ("macro", "macros"),
    ("trunk", f"clock trunk, {low} to {high}"),
    ("trunk_low", f"clock trunk, below {low}"),
    ("flyline", "clock trunk, driver to sinks (not routed)"),
    ("leaf", "leaf clock nets"),
    ("strap", f"{settings['strap_layer']} supply straps"),
    ("pin", "ports"),
]
legend = [(kind, text) for kind, text in legend if kind in boxes or kind in lines]


def text_width(text, height):
    # The view's sans font advances about 0.85 of the text height a character.
    return 0.85 * height * len(text)


def wrap(text, width):
    wrapped = [""]
    for part in text.split(", "):
        joined = f"{wrapped[-1]}, {part}" if wrapped[-1] else part
        if wrapped[-1] and text_width(joined, TEXT) > width:
            wrapped[-1] += ","
            wrapped.append("  " + part)
        else:
            wrapped[-1] = joined
    return wrapped


captions = [line for caption in captions for line in wrap(caption, WIDTH - 2 * MARGIN)]

# legend rows
swatch = 22
rows = [[]]
used = 0
for kind, text in legend:
    item = swatch + 6 + text_width(text, TEXT) + 24
    if used + item > WIDTH - 2 * MARGIN and rows[-1]:
        rows.append([])
        used = 0
    rows[-1].append((kind, text, used))
    used += item
row_height = TEXT + 9

# Scale. Everything else is sized in pixels, so the legend and the labels
# read the same on any die.
legend_height = 8 + row_height * (len(captions) + len(rows))
pixel = max(die.width() / (WIDTH - 2 * MARGIN), die.height() / (HEIGHT - 2 * MARGIN - legend_height))
top = die.top + MARGIN * pixel
left = die.center().x - WIDTH / 2 * pixel
frame = pya.Box(int(left), int(top - HEIGHT * pixel), int(left + WIDTH * pixel), int(top))


def add_text(kind, text, x, y, height, centred=False, rotate=False):
    label = pya.Text(text, pya.Trans(pya.Trans.R90 if rotate else pya.Trans.R0, int(x), int(y)))
    label.size = int(height * pixel)
    label.halign = pya.Text.HAlignCenter if centred else pya.Text.HAlignLeft
    label.valign = pya.Text.VAlignCenter
    canvas.shapes(layers[kind]).insert(label)


# outline, cells and macros
canvas.shapes(layers["die"]).insert(die)
for kind in ("cell", "flop"):
    region = pya.Region()
    for box in boxes.get(kind, []):
        region.insert(box)
    canvas.shapes(layers[kind]).insert(region.merged())
for box in boxes["macro"]:
    canvas.shapes(layers["macro"]).insert(box)

# Clock gates and ports are drawn larger than they are, to be seen at all.
for box in boxes.get("gate", []):
    canvas.shapes(layers["gate"]).insert(box.enlarged(int(3 * pixel), int(3 * pixel)))
for box in boxes.get("pin", []):
    canvas.shapes(layers["pin"]).insert(box.enlarged(int(pixel), int(pixel)))

# clock nets and straps as zero-width paths, drawn at their layer's line width
for kind, segments in lines.items():
    shapes_of_kind = canvas.shapes(layers[kind])
    for x0, y0, x1, y1 in segments:
        shapes_of_kind.insert(pya.Path([pya.Point(x0, y0), pya.Point(x1, y1)], 0))


# Macro labels. The first placement that reads at three quarters of the
# full label size is taken, or else the one with the largest text.
def label_options(text):
    role, _, qualifier = text.rpartition(" ")
    options = [(False, [text]), (True, [text])]
    if role:
        options += [(False, [role, qualifier]), (True, [role, qualifier])]
    return options


def label_fit(box, rotate, parts):
    along = (box.height() if rotate else box.width()) * 0.8 / pixel
    across = (box.width() if rotate else box.height()) * 0.8 / pixel
    longest = max(text_width(part, 1.0) for part in parts)
    return min(LABEL, along / longest, across / (len(parts) * 1.3)), rotate, parts


for box, text in labels:
    fits = [label_fit(box, rotate, parts) for rotate, parts in label_options(text)]
    height, rotate, option = next((fit for fit in fits if fit[0] >= 0.75 * LABEL), max(fits, key=lambda fit: fit[0]))
    spacing = height * 1.3 * pixel
    centre = box.center()
    for index, part in enumerate(option):
        offset = (index - (len(option) - 1) / 2) * spacing
        if rotate:
            add_text("label", part, centre.x + offset, centre.y, height, centred=True, rotate=True)
        else:
            add_text("label", part, centre.x, centre.y - offset, height, centred=True)

# legend and caption under the die
middle = die.bottom - (8 - row_height / 2) * pixel
for caption in captions:
    middle -= row_height * pixel
    add_text("legend_text", caption, frame.left + MARGIN * pixel, middle, TEXT)
for row in rows:
    middle -= row_height * pixel
    for kind, text, offset in row:
        x = frame.left + (MARGIN + offset) * pixel
        if kind in lines:
            canvas.shapes(layers[kind]).insert(pya.Path([pya.Point(int(x), int(middle)),
                                                        pya.Point(int(x + swatch * pixel), int(middle))], 0))
        else:
            canvas.shapes(layers[kind]).insert(pya.Box(int(x), int(middle - 5 * pixel), int(x + swatch * pixel),
                                                      int(middle + 5 * pixel)))
        add_text("legend_text", text, x + (swatch + 6) * pixel, middle, TEXT)

# colours: fill, frame, line width in pixels, hollow
styles = {
    "cell": (0xd3dbe8, 0xd3dbe8, 1, False),
    "flop": (0xeccf9a, 0xeccf9a, 1, False),
    "gate": (0x8a1538, 0x8a1538, 1, False),
    "macro": (0xf3f3f0, 0x303030, 2, False),
    "strap": (0xb9a6d6, 0xb9a6d6, 1, True),
    "leaf": (0xe8a0a0, 0xe8a0a0, 1, True),
    "flyline": (0xd81b1b, 0xd81b1b, 2, True),
    "trunk_low": (0x1f5fd8, 0x1f5fd8, 2, True),
    "trunk": (0xd81b1b, 0xd81b1b, 3, True),
    "pin": (0x707070, 0x707070, 1, False),
    "die": (0x202020, 0x202020, 2, True),
    "label": (0xf3f3f0, 0xf3f3f0, 1, True),
    "legend_text": (0xffffff, 0xffffff, 1, True),
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# Texts take the view's text colour. Their layers are given the colour of
# the ground beneath, which hides the small mark at each text's origin.
view.set_config("text-color", "#202020")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.show_layout(picture, False)
view.clear_layers()
for kind in order:
    fill, outline, width, hollow = styles[kind]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[kind]).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = outline
    properties.width = width
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(image, WIDTH, HEIGHT, 0, 2, 0, frame.to_dtype(dbu), False)
