import pya

# one layer and colour per class of instance
colours = {"die": 0x808080, "macro": 0x4060c0, "logic": 0x30a050, "flop": 0xd08020, "gate": 0xe02020, "buffer": 0xc0c0c0}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for number, label in enumerate(colours):
    layers[label] = layout.layer(number + 1, 0)

with open(boxes) as source:
    for line in source:
        label, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        box = pya.DBox(x0, y0, x1, y1)
        if label == "die":
            top.shapes(layers[label]).insert(pya.DPath([box.p1, pya.DPoint(x1, y0), box.p2, pya.DPoint(x0, y1), box.p1], 0.5))
        else:
            top.shapes(layers[label]).insert(box)

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
for label, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(label) + 1}/0@{index + 1}"
    properties.fill_color = colours[label]
    properties.frame_color = colours[label]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(height))
