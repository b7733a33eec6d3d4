import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]
colors = {
    "core": 0x808080,
    "macro": 0xc08040,
    "dictionary": 0x4080ff,
    "probe": 0x40c040,
    "control": 0xb0b0b0,
    "packer": 0xa040ff,
    "readout": 0xff8000,
    "drain": 0xff0000,
}

# SHAPES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = {name: layout.layer(index, 0) for index, name in enumerate(colors, 1)}
with open(boxes) as source:
    for line in source:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in layers:
            sys.exit(f"ERROR {boxes}: unparsed line: {line.strip()}")
        x0, y0, x1, y1 = (int(value) for value in fields[1:])
        top.shapes(layers[fields[0]]).insert(db.Box(x0, y0, x1, y1))

# PICTURE
# Drawn back to front, so that the drain path lies over the rest.
view = lay.LayoutView()
view.show_layout(layout, False)
for name, color in colors.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colors).index(name) + 1}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if name in ("core", "macro") else 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1100, 1300)
