# Layout picture from the boxes of a placed design

import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]

# Colour by kind, drawn in this order
colours = {
    "die": 0xFFFFFF, "keepout": 0xE06040, "tap": 0xB0B0B0, "logic": 0xC8C8C8,
    "fifo": 0x4A90D9, "plane": 0x2C5FA0, "xbar": 0xE0A020, "context": 0xC03060,
    "dispatch": 0x30A060, "bank": 0x90C040, "regs": 0x8060C0, "clock": 0x000000,
    "sram": 0x606060, "pin": 0x000000,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("quilotoa_rab")
layers = {kind: layout.layer(index, 0, kind) for index, kind in enumerate(colours)}
with open(boxes) as lines:
    for line in lines:
        kind, x0, y0, x1, y1 = line.split()
        top.shapes(layers[kind]).insert(db.DBox(float(x0), float(y0), float(x1), float(y1)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for kind, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colours).index(kind)}/0@1"
    properties.fill_color = colour
    properties.frame_color = 0x000000 if kind in ("die", "sram", "keepout") else colour
    properties.dither_pattern = 0 if kind != "keepout" else 5
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 900)
print("picture: wrote", picture)
