"""Small PNG of a placed level from a rectangle dump (layout_dump.tcl).

Usage: python layout_image.py DUMP OUTPUT.png WIDTH_PX [X0,Y0,X1,Y1]

The optional window (um) draws part of the level, for example the band.
"""
import sys

import klayout.db as db
import klayout.lay as lay

dump, output, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
window = [float(value) for value in sys.argv[4].split(",")] if len(sys.argv) > 4 else None

# Drawing order and colours: fill, frame, dither pattern (0 solid, 1 none)
styles = {
    "die": (0xFFFFFF, 0x000000, 1),
    "core": (0xF4F4F4, 0x909090, 0),
    "cell": (0x9FB8D8, 0x9FB8D8, 0),
    "flop": (0x3C6E47, 0x3C6E47, 0),
    "macro": (0xE8A33D, 0x7A4E0E, 0),
    "pin": (0xC0302A, 0xC0302A, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
indexes = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, start=1)}
with open(dump) as handle:
    for line in handle:
        kind, *coords = line.split()
        x0, y0, x1, y1 = (float(value) for value in coords)
        if kind == "pin":
            # Pins are tiny at this scale, so each is drawn as a small square
            middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
            x0, y0, x1, y1 = middle_x - 0.4, middle_y - 0.4, middle_x + 0.4, middle_y + 0.4
        top.shapes(indexes[kind]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "top"
for kind, (fill, frame, dither) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind) + 1}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
extent = db.DBox(*window) if window else top.dbbox()
view.zoom_box(extent)
view.save_image(output, width, max(int(width * extent.height() / extent.width()), 1))
