# ============================================================================
# congestion_image.py : picture of the tile's global route congestion
# ============================================================================
# klayout -zz -rd dump=congestion.txt -rd png=X.png -rd width=800 -r congestion_image.py
# Partitions are grey, GCells with overflow orange (1) to dark red (3 or more).
import pya

colors = {
    "die":       0x000000,
    "partition": 0xa0a0a0,
    "overflow1": 0xffa040,
    "overflow2": 0xe04020,
    "overflow3": 0x800000,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(index, 0) for index, name in enumerate(colors)}

with open(dump) as lines:
    for line in lines:
        name, *values = line.split()
        x1, y1, x2, y2 = (int(float(value)) for value in values[:4])
        if name == "die":
            top.shapes(layers[name]).insert(pya.Path([pya.Point(x1, y1), pya.Point(x2, y1),
                pya.Point(x2, y2), pya.Point(x1, y2), pya.Point(x1, y1)], 300))
        elif name == "partition":
            top.shapes(layers[name]).insert(pya.Box(x1, y1, x2, y2))
        else:
            level = min(int(values[4]), 3)
            top.shapes(layers[f"overflow{level}"]).insert(pya.Box(x1, y1, x2, y2))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
for name, color in colors.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colors).index(name)}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = layout.top_cell().bbox()
view.save_image(png, int(width), int(int(width) * box.height() / box.width()))
