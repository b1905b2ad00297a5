# Clock tree picture from its lines

import sys

import klayout.db as db
import klayout.lay as lay

lines, picture, title = sys.argv[1], sys.argv[2], sys.argv[3]

# Colour by what a line ends at, drawn in this order
colours = {"die": 0xFFFFFF, "sram": 0x909090, "register": 0x4A90D9, "gate": 0x30A060, "buffer": 0xC03060, "to_sram": 0xE0A020}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(title)
layers = {kind: layout.layer(index, 0, kind) for index, kind in enumerate(colours)}
counts = {}
with open(lines) as rows:
    for row in rows:
        fields = row.split()
        if fields[0] in ("die", "sram"):
            x0, y0, x1, y1 = map(float, fields[1:5])
            top.shapes(layers[fields[0]]).insert(db.DBox(x0, y0, x1, y1))
            continue
        kind, depth = fields[1], int(fields[2])
        x0, y0, x1, y1 = map(float, fields[3:7])
        layer = "to_sram" if kind == "sram" else kind
        width = 0.25 if kind in ("register", "sram") else 0.6
        path = db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], width)
        top.shapes(layers[layer]).insert(path)
        counts[kind] = counts.get(kind, 0) + 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for kind, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{kind} 0/0@1"
    properties.source_layer_index = list(colours).index(kind)
    properties.source_datatype = 0
    properties.fill_color = colour
    properties.frame_color = colour if kind != "die" else 0x000000
    properties.dither_pattern = 0 if kind in ("register", "gate", "buffer", "to_sram") else (1 if kind == "sram" else 1)
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1000, 760)
print(f"clock_picture: wrote {picture}, " + ", ".join(f"{count} lines to {kind}" for kind, count in sorted(counts.items())))
