#!/usr/bin/env python3
# ============================================================================
# ir_image.py  Static IR drop map of both supply rails
# ============================================================================

import csv
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from def_reader import CheckError, Def, read_lef_sizes

if len(sys.argv) not in (6, 7):
    sys.exit("usage: ir_image.py DEF VDD_CSV VSS_CSV IMAGE WIDTH [PLATFORM_DIR]")
def_path, vdd_path, vss_path, image_path = sys.argv[1:5]
width = int(sys.argv[5])
platform = sys.argv[6] if len(sys.argv) > 6 else "build/platform/asap7"

SUPPLY = 0.7
TILE = 5.0

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
MACRO_SIZES = {
    "fakeram_256x64":    (16.72, 42.0),
    "fakeregfile_64x64": (8.36,  28.0),
    "fakeram7_256x34":   (8.93,  42.0),
}
ROTATED = {"E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"}

try:
    layout_def = Def(def_path)
    lef_sizes, _ = read_lef_sizes(os.path.join(platform, "lef", name + ".lef") for name in MACRO_SIZES)
except CheckError as error:
    sys.exit("ir_image: %s" % error)

for master, (size_x, size_y) in MACRO_SIZES.items():
    lef_size = lef_sizes.get(master)
    if lef_size is None or abs(lef_size[0] - size_x) > 1e-3 or abs(lef_size[1] - size_y) > 1e-3:
        sys.exit("ir_image: %s is %s x %s um here but %s in the LEF of %s"
                 % (master, size_x, size_y, "%s x %s um" % lef_size if lef_size else "has no size", platform))

die = db.DBox(*layout_def.die)
memories = []
for name, master, location in layout_def.components:
    if not master.startswith("fake"):
        continue
    if master not in MACRO_SIZES:
        sys.exit("ir_image: %s is a %s, which has no known size" % (name, master))
    if location is None:
        sys.exit("ir_image: %s is not placed in %s" % (name, def_path))
    x, y, orientation = location
    size_x, size_y = MACRO_SIZES[master]
    if orientation in ROTATED:
        size_x, size_y = size_y, size_x
    memories.append((name.replace("\\", ""), db.DBox(x, y, x + size_x, y + size_y)))

# ----------------------------------------------------------------------------
# Voltage tables
# ----------------------------------------------------------------------------
COLUMNS = ("X location", "Y location", "Voltage")


def read_nodes(path, drop):
    try:
        with open(path, newline="") as table:
            rows = list(csv.reader(table))
    except OSError as error:
        sys.exit("ir_image: %s cannot be read (%s)" % (path, error.strerror))
    if not rows:
        sys.exit("ir_image: %s is empty" % path)
    header = [column.strip() for column in rows[0]]
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        sys.exit("ir_image: %s has no column %s" % (path, ", ".join(missing)))
    indices = [header.index(column) for column in COLUMNS]

    nodes = []
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        try:
            if len(row) != len(header):
                raise ValueError
            x, y, voltage = (float(row[index]) for index in indices)
            if not all(math.isfinite(value) for value in (x, y, voltage)):
                raise ValueError
        except ValueError:
            sys.exit("ir_image: %s line %d cannot be parsed: %s" % (path, number, ",".join(row)))
        if not die.enlarged(0.01, 0.01).contains(db.DPoint(x, y)):
            sys.exit("ir_image: %s line %d lies outside the die of %s" % (path, number, def_path))
        nodes.append((x, y, 100.0 * drop(voltage) / SUPPLY))
    if not nodes:
        sys.exit("ir_image: %s holds no voltages" % path)
    return nodes


# Worst drop per tile, keyed by column and row
tile_columns = math.ceil(die.width() / TILE - 1e-6)
tile_rows = math.ceil(die.height() / TILE - 1e-6)
rails = []
for rail, path, drop in (("VDD", vdd_path, lambda voltage: SUPPLY - voltage),
                         ("VSS", vss_path, lambda voltage: voltage)):
    nodes = read_nodes(path, drop)
    tiles = {}
    for x, y, percent in nodes:
        column = min(max(int((x - die.left) // TILE), 0), tile_columns - 1)
        row = min(max(int((y - die.bottom) // TILE), 0), tile_rows - 1)
        tiles[(column, row)] = max(tiles.get((column, row), percent), percent)
    rails.append((rail, tiles, max(nodes, key=lambda node: node[2])))

# ----------------------------------------------------------------------------
# Scale
# ----------------------------------------------------------------------------
# Each tile shows the drop of its worst node as a share of the 0.7 V supply.
# Steps hold their upper bound, so a tile at exactly 3% is still in limit.
SCALE = [
    (0.5, "0.0 TO 0.5", "#fff7d6"),
    (1.0, "0.5 TO 1.0", "#fee391"),
    (1.5, "1.0 TO 1.5", "#fec44f"),
    (2.0, "1.5 TO 2.0", "#fe9929"),
    (2.5, "2.0 TO 2.5", "#ec7014"),
    (3.0, "2.5 TO 3.0", "#cc4c02"),
    (math.inf, "ABOVE 3.0", "#2b59c3"),
]


def level(percent):
    return min(index for index, (high, _, _) in enumerate(SCALE) if percent <= high)

# ----------------------------------------------------------------------------
# Memory labels
# ----------------------------------------------------------------------------
GROUPS = [
    (re.compile(r"bank(\d).*mask"), "MASK{0}"),
    (re.compile(r"staging.*bank(\d)_(lo|hi)"), "BANK{0} {1}"),
    (re.compile(r"code\D*(\d+)"), "CODE{0}"),
    (re.compile(r"tag\D*(\d+)"), "TAG{0}"),
]


def memory_label(name):
    for pattern, label in GROUPS:
        match = pattern.search(name)
        if match:
            return label.format(*match.groups()).upper()
    return name.split(".")[-2].upper() if "." in name else name.upper()

# ----------------------------------------------------------------------------
# Frame
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_drop")
colors = [color for _, _, color in SCALE] + ["#000000"]
layers = [layout.layer(index, 0) for index in range(len(colors))]
ink = layers[-1]
generator = db.TextGenerator.default_generator()

headings = ["STATIC IR DROP", "WORST NODE PER 5 UM TILE", "(% OF 0.7 V)"]
notes = ["LIMIT 3.0 % PER RAIL"]
for rail, _, (x, y, percent) in rails:
    notes += [rail, "WORST %.2f %% AT (%.1f, %.1f)" % (percent, x, y)]
notes += ["RINGS MARK THE WORST NODES", "BLANK TILES HOLD NO NODE"]

# Text stays 12 px high at any width, so the legend is sized from its
# longest line and the frame from the legend.
text_pixels = 12
margin = 2.0
gap = 0.12 * die.width()
offsets = [0.0, die.width() + gap]
longest = max(generator.text(string, layout.dbu, 1 / 0.7).bbox().width() * layout.dbu for string in headings + notes)
fixed_width = 2 * die.width() + 3 * gap + 2 * margin
if width * 0.9 <= longest * text_pixels:
    sys.exit("ir_image: %d px is too narrow for the legend" % width)
frame_width = fixed_width / (1 - longest * text_pixels / width)
um_per_pixel = frame_width / width
text_height = text_pixels * um_per_pixel
line = max(0.3, 1.5 * um_per_pixel)
frame = db.DBox(die.left - margin, die.bottom - margin, die.left - margin + frame_width, die.top + 3.2 * text_height)

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------


def outline(box, thickness):
    shape = db.Region(box.to_itype(layout.dbu))
    return shape - shape.sized(-round(thickness / layout.dbu))


def add_text(string, x, y, height, rotate=False, centered=False):
    glyphs = generator.text(string, layout.dbu, height / 0.7)
    if rotate:
        glyphs.transform(db.Trans(db.Trans.R90))
    box = glyphs.bbox()
    if centered:
        glyphs.move(round(x / layout.dbu) - box.center().x, round(y / layout.dbu) - box.center().y)
    else:
        glyphs.move(round(x / layout.dbu) - box.left, round(y / layout.dbu) - box.bottom)
    top.shapes(ink).insert(glyphs)


regions = [db.Region() for _ in SCALE]
total = 0
for (rail, tiles, worst), offset in zip(rails, offsets):
    panel = die.moved(offset, 0)
    for (column, row), percent in tiles.items():
        box = db.DBox(die.left + column * TILE, die.bottom + row * TILE,
                      die.left + (column + 1) * TILE, die.bottom + (row + 1) * TILE) & die
        regions[level(percent)].insert(box.moved(offset, 0).to_itype(layout.dbu))
    total += len(tiles)

    top.shapes(ink).insert(outline(panel, line))
    add_text(rail, panel.center().x, die.top + 1.8 * text_height, 1.4 * text_height, centered=True)

    # Worst node ring, wide enough to stay visible when scaled down
    ring = db.DBox(worst[0] + offset, worst[1], worst[0] + offset, worst[1]).enlarged(1.5 * TILE, 1.5 * TILE)
    top.shapes(ink).insert(outline(ring, line))

    for name, box in memories:
        box = box.moved(offset, 0)
        top.shapes(ink).insert(outline(box, 0.7 * line))
        label_height = min(text_height, 0.45 * box.width())
        add_text(memory_label(name), box.center().x, box.center().y, label_height, box.height() > box.width(), True)

for index, region in enumerate(regions):
    top.shapes(layers[index]).insert(region.merged())

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------
x = die.right + offsets[1] + gap
y = die.top + 1.1 * text_height
for heading in headings:
    add_text(heading, x, y, text_height)
    y -= 1.8 * text_height

y -= text_height
swatch = 2.0 * text_height
for index in reversed(range(len(SCALE))):
    box = db.DBox(x, y - swatch, x + swatch, y)
    top.shapes(layers[index]).insert(box.to_itype(layout.dbu))
    top.shapes(ink).insert(outline(box, 0.6 * line))
    add_text(SCALE[index][1], x + 1.6 * swatch, y - swatch / 2 - text_height / 2, text_height)
    y -= 1.4 * swatch

y -= text_height
for note in notes:
    add_text(note, x, y, text_height)
    y -= 1.8 * text_height

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, color in enumerate(colors):
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@1" % index
    node.fill_color = node.frame_color = int(color[1:], 16)
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)

height = round(width * frame.height() / frame.width())
view.save_image_with_options(image_path, width, height, 0, 1, 0, frame, False)
(vdd_x, vdd_y, vdd_percent), (vss_x, vss_y, vss_percent) = [worst for _, _, worst in rails]
print("ir_image: VDD worst %.2f %% at (%.1f, %.1f), VSS worst %.2f %% at (%.1f, %.1f), %d tiles, %d x %d px, %s"
      % (vdd_percent, vdd_x, vdd_y, vss_percent, vss_x, vss_y, total, width, height, image_path))
