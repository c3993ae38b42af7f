# ------------------------------------------------------------------
# layout_image.py     PNG picture drawn from a box list
# ------------------------------------------------------------------

# klayout -zz -r flow/layout_image.py -rd boxes=FILE -rd png=FILE

import pya

styles = {
    "outline": (0x000000, 0x000000, 1),
    "strap":   (0xd8d8d8, 0xd8d8d8, 0),
    "region":  (0x30a050, 0x30a050, 9),
    "macro":   (0x8c8c8c, 0x404040, 0),
    "cell":    (0x5b84c4, 0x5b84c4, 0),
    "flop":    (0x2b4f8a, 0x2b4f8a, 0),
    "spare":   (0xe03030, 0xe03030, 0),
    "pin":     (0xff8000, 0xff8000, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
indexes = {}
for number, kind in enumerate(styles):
    indexes[kind] = layout.layer(pya.LayerInfo(number + 1, 0, kind))

with open(boxes) as handle:
    for line in handle:
        fields = line.split()
        kind = fields[0]
        values = [int(value) for value in fields[1:]]
        if kind == "outline":
            points = [pya.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)]
            top.shapes(indexes[kind]).insert(pya.Path(points + [points[0]], 1500))
        elif kind == "pin":
            box = pya.Box(values[0] - 4000, values[1] - 4000, values[2] + 4000, values[3] + 4000)
            top.shapes(indexes[kind]).insert(box)
        else:
            top.shapes(indexes[kind]).insert(pya.Box(*values))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
for number, (kind, (fill, frame, pattern)) in enumerate(styles.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (number + 1)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.transparent = kind in ("region", "strap")
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, 1600, 1160)
print("layout_image: wrote " + png)
