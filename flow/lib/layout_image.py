# Layout picture from a box list

import pya

colors = {"die": 0xff000000, "macro": 0xff3060c0, "cell": 0xff40a040, "tap": 0xffa0a0a0, "M5": 0xffe0b060, "M6": 0xffe0a0a0, "pin": 0xff000000}

# Read the boxes by kind
picture = pya.Layout()
picture.dbu = 1.0 / float(dbu)
top = picture.create_cell("layout")
numbers = {kind: number for number, kind in enumerate(colors, 1)}
layers = {kind: picture.layer(number, 0) for kind, number in numbers.items()}
with open(boxes) as listing:
    for line in listing:
        kind, *corners = line.split()
        box = pya.Box(*map(int, corners))
        if kind == "die":
            outline = pya.Region(box)
            top.shapes(layers[kind]).insert(outline - outline.sized(-int(0.3 * float(dbu))))
        else:
            top.shapes(layers[kind]).insert(box)

# Draw the straps thin and the cells solid
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell_name = "layout"
for kind, number in numbers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 0 if kind in ("macro", "cell", "pin", "die") else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 480, 640)
