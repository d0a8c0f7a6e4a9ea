"""afg_top layout picture from the table of flow/views/picture_top.tcl.

Usage: picture_top.py TABLE.csv OUT.png [WIDTH]
"""
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

table, out = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# top units by colour, first match wins
UNITS = [
    ("merge", r"u_merge$", 0x1F5FBF),
    ("share test", r"u_share$", 0xE07B00),
    ("configuration", r"u_(cfg|epoch)$", 0x2CA02C),
    ("host, FIFOs", r"u_(host_\w+|cfg_fifo|sig_fifo)$", 0xD62728),
    ("port slices", r"g_slice", 0x9467BD),
    ("clamps", r"u_clamp\d+$", 0x17BECF),
    ("power control", r"u_(pwr_seq|icg\d+|\w+_sync)$", 0xE377C2),
    ("other", r"", 0x9A9A9A),
]
PARTITION = ("partition", 0xF4F4F4, 0x404040)
MACRO = ("SRAM macro", 0xF0DC96, 0x8C7832)
CLOCK = ("clock trunk", 0x000000)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("afg_top")
styles = []


def layer(fill, frame=None):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, fill if frame is None else frame))
    return index


def box(x0, y0, x1, y1):
    return db.DBox(float(x0), float(y0), float(x1), float(y1))


def text(string, x, y, height):
    top.shapes(text_layer).insert(db.DText(string, db.DTrans(db.DVector(x, y)), height, 2))


# drawing order, later layers on top
partition_layer = layer(PARTITION[1], PARTITION[2])
macro_layer = layer(MACRO[1], MACRO[2])
unit_layers = [layer(colour) for _, _, colour in UNITS]
clock_layer = layer(CLOCK[1])
# Texts take the view's text colour. KLayout also marks each text's origin in the layer's frame colour,
# so that frame is white.
text_layer = layer(None, 0xFFFFFF)
die_layer = layer(None, 0x000000)

# shapes
rows = list(csv.DictReader(open(table)))
die = None
for row in rows:
    kind, name, shape = row["kind"], row["name"], box(row["x0"], row["y0"], row["x1"], row["y1"])
    if kind == "die":
        die = shape
        top.shapes(die_layer).insert(shape)
    elif kind == "partition":
        top.shapes(partition_layer).insert(shape)
        text(name, shape.left + 3, shape.top - 11, 8)
    elif kind == "macro":
        top.shapes(macro_layer).insert(shape)
    elif kind == "cell":
        group = next(i for i, (_, pattern, _) in enumerate(UNITS) if re.match(pattern, name))
        top.shapes(unit_layers[group]).insert(shape)
    elif kind == "clock_buffer":
        # Clock buffers are drawn as 4 um squares, because the cells themselves would be below one pixel.
        top.shapes(clock_layer).insert(db.DBox(shape.center(), shape.center()).enlarged(2, 2))
    elif kind in ("clock_wire", "clock_line"):
        path = db.DPath([shape.p1, shape.p2], 1.2)
        top.shapes(clock_layer).insert(path)

# legend
# Entries stand in a grid of six columns under the die, each a colour swatch and its name.
entries = [(name, unit_layers[i]) for i, (name, _, _) in enumerate(UNITS)]
entries += [(PARTITION[0], partition_layer), (MACRO[0], macro_layer), (CLOCK[0], clock_layer)]
column = die.width() / 6
for i, (name, layer_index) in enumerate(entries):
    x, y = die.left + column * (i % 6), die.bottom - 16 * (i // 6 + 1)
    swatch = db.DBox(x, y, x + 10, y + 10)
    top.shapes(layer_index).insert(swatch)
    if layer_index in (partition_layer, macro_layer):
        top.shapes(die_layer).insert(swatch)
    text(name, x + 14, y + 1, 9)

# view
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame in styles:
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.dither_pattern = 1 if fill is None else 0
    if fill is not None:
        node.fill_color = fill
    node.frame_color = frame
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#202020")
view.set_config("apply-text-trans", "true")
view.max_hier()
area = die.enlarged(6, 6) + db.DBox(die.left, y - 6, die.right, y)
height = round(width * area.height() / area.width())
view.save_image_with_options(out, width, height, 0, 2, 0, area, False)
print(f"picture: {out}, {width} x {height} px")
