#!/usr/bin/env python3
# ============================================================================
# layout_image.py  Floorplan picture of a stage's DEF
# ============================================================================

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform, def_path, image_path, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

# An optional table of cells to mark, one name in the first column of each
# row after the header, such as the record of an ECO
marked_names = set()
if len(sys.argv) > 5:
    with open(sys.argv[5]) as table:
        marked_names = {row.split("\t")[0] for row in table.read().splitlines()[1:] if row.strip()}
    if not marked_names:
        sys.exit("layout_image: %s names no cell to mark" % sys.argv[5])

# An optional file of nets, one name a line, whose wires are drawn on top
wire_names = set()
if len(sys.argv) > 6:
    with open(sys.argv[6]) as names:
        wire_names = {line.strip().replace("\\", "") for line in names if line.strip()}
    if not wire_names:
        sys.exit("layout_image: %s names no net to draw" % sys.argv[6])

# ----------------------------------------------------------------------------
# Cell sizes and classes
# ----------------------------------------------------------------------------
masters = {}
for lef_path in glob.glob(os.path.join(platform, "lef", "*.lef")):
    with open(lef_path) as lef:
        text = lef.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+([^;]+);", body)
        if size and kind:
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1).split())

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
with open(def_path) as def_file:
    design = def_file.read()

units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", design)
corners = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", design)
if not units or not corners:
    sys.exit("layout_image: %s has no units or die area" % def_path)
dbu = int(units.group(1))
die = db.Box(*[int(value) for value in corners.groups()])


def section(name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), design, re.M | re.S)
    return match.group(1).split(";") if match else []


def placement(tokens):
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER"):
            return int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
    return None


# Fill, tap and decap cells are left out, so the cells show the placement.
cells = db.Region()
cell_count = 0
memories = []
marked = []
for entry in section("COMPONENTS"):
    tokens = entry.split()
    if len(tokens) < 3 or tokens[0] != "-" or tokens[2] not in masters:
        continue
    place = placement(tokens)
    if place is None:
        continue
    x, y, orientation = place
    size_x, size_y, kind = masters[tokens[2]]
    if orientation in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    box = db.Box(x, y, x + round(size_x * dbu), y + round(size_y * dbu))
    if kind[0] == "BLOCK":
        memories.append((tokens[1].replace("\\", ""), box))
    elif kind == ["CORE"] or kind[:2] in (["CORE", "TIEHIGH"], ["CORE", "TIELOW"]):
        cells.insert(box)
        cell_count += 1
    if tokens[1].replace("\\", "") in marked_names:
        marked.append(box)
cells.merge()
if not masters or cell_count + len(memories) == 0:
    sys.exit("layout_image: no placed cell or memory of %s has a size in %s" % (def_path, platform))
if len(marked) != len(marked_names):
    sys.exit("layout_image: %d of the %d cells to mark are placed in %s" % (len(marked), len(marked_names), def_path))

pins = []
for entry in section("PINS"):
    tokens = entry.split()
    place = placement(tokens)
    if len(tokens) < 2 or place is None or "SPECIAL" in tokens:
        continue
    pins.append((tokens[1].replace("\\", ""), place[0], place[1]))

# ----------------------------------------------------------------------------
# Wires of the named nets
# ----------------------------------------------------------------------------
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def routed_paths(tokens):
    paths = []
    routing = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            routing = index + 1 < len(tokens) and tokens[index + 1] in ROUTING
        elif routing and token in ROUTING + ("NEW",):
            paths.append([])
            index += 1
        elif routing and token in ("MASK", "STYLE", "TAPERRULE"):
            index += 1
        elif routing and token in ("RECT", "VIRTUAL"):
            # A patch or a jump that leaves no wire: skip its values, and
            # after a jump start a new wire at its point
            close = tokens.index(")", index)
            if token == "VIRTUAL" and paths and paths[-1]:
                x, y = tokens[index + 2:index + 4]
                last = paths[-1][-1]
                paths.append([(last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))])
            index = close
        elif routing and token == "(" and paths:
            x, y = tokens[index + 1:index + 3]
            last = paths[-1][-1] if paths[-1] else None
            paths[-1].append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            index = tokens.index(")", index)
        index += 1
    return [path for path in paths if len(path) > 1]


wires = []
wired_names = set()
if wire_names:
    for entry in section("NETS"):
        tokens = entry.split()
        if len(tokens) < 2 or tokens[0] != "-" or tokens[1].replace("\\", "") not in wire_names:
            continue
        paths = routed_paths(tokens)
        if paths:
            wired_names.add(tokens[1].replace("\\", ""))
            wires.extend(paths)
    if len(wired_names) != len(wire_names):
        missing = sorted(wire_names - wired_names)
        sys.exit("layout_image: %d of the %d nets to draw have wires in %s, not %s"
                 % (len(wired_names), len(wire_names), def_path, " ".join(missing[:5])))

# ----------------------------------------------------------------------------
# Memory groups
# ----------------------------------------------------------------------------
# Each memory is labelled by its group and index, found in its instance name.
GROUPS = [
    ("mask", re.compile(r"bank(\d).*mask"), "MASK{0}"),
    ("staging", re.compile(r"staging.*bank(\d)_(lo|hi)"), "BANK{0} {1}"),
    ("code", re.compile(r"code\D*(\d+)"), "CODE{0}"),
    ("tag", re.compile(r"tag\D*(\d+)"), "TAG{0}"),
]


def memory_label(name):
    for group, pattern, label in GROUPS:
        match = pattern.search(name)
        if match:
            return group, label.format(*match.groups()).upper()
    return "other", (name.split(".")[-2] if "." in name else name).upper()


labels = [(memory_label(name), box) for name, box in memories]

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------
# West pins group by byte lane, which holds bits 8n to 8n+7 of each data bus
# and bit n of the mask. Other pins group by the first word of their name.
def pin_group(name):
    match = re.match(r"(wr_data|fill_data|wb_data)\[(\d+)\]", name)
    if match:
        return int(match.group(2)) // 8
    match = re.match(r"wr_mask\[(\d+)\]", name)
    if match:
        return int(match.group(1))
    stem = re.split(r"[_\[]", name)[0]
    return "clock" if stem in ("clk", "rst") else stem


def edge_of(x, y):
    return min(("west", x - die.left), ("east", die.right - x),
               ("south", y - die.bottom), ("north", die.top - y), key=lambda item: item[1])[0]


# Runs of neighbouring pins on one edge that share a group
runs = []
for edge in ("west", "east", "south", "north"):
    along = [(y if edge in ("west", "east") else x, pin_group(name))
             for name, x, y in pins if edge_of(x, y) == edge]
    if edge == "west":
        along = [(position, group if isinstance(group, int) else "control") for position, group in along]
    for position, group in sorted(along):
        if runs and runs[-1][0] == edge and runs[-1][1] == group:
            runs[-1][3] = position
        else:
            runs.append([edge, group, position, position])

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
# Lines, ticks and text keep their size in pixels at every picture width.
# The labels share one height, the largest at which each still fits along
# its memory's long side.
um_per_pixel = die.width() / dbu / (0.86 * width)
text_height = 16 * um_per_pixel
for (_, label), box in labels:
    across = min(box.width(), box.height()) / dbu
    along = max(box.width(), box.height()) / dbu
    text_height = min(text_height, 0.7 * across, 0.9 * along * 0.7 / (0.6 * len(label) - 0.1))
tick = round(max(2.5, 8 * um_per_pixel) * dbu)
tick_width = round(max(0.22, 1.2 * um_per_pixel) * dbu)
line = round(max(0.3, 0.8 * um_per_pixel) * dbu)

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------
colors = {
    "die": "#303030",
    "cells": "#95a9c0",
    "staging": "#f2c14e",
    "mask": "#8cc084",
    "code": "#e07a5f",
    "tag": "#b58db6",
    "other": "#cccccc",
    "text": "#101010",
    "lane_even": "#1d4e89",
    "lane_odd": "#00a6a6",
    "pin_other": "#5a5a5a",
    "pin_south": "#7a3b69",
    "marked": "#d00000",
}
if wire_names:
    colors["wires"] = "#e000e0"
    colors["marked_over_wires"] = "#d00000"
    colors["marked_edge"] = "#101010"
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("picture")
layers = {name: layout.layer(index, 0) for index, name in enumerate(colors)}
generator = db.TextGenerator.default_generator()


def outline(box, thickness):
    return db.Region(box) - db.Region(box.enlarged(-thickness))


def add_text(string, x, y, rotate=False, centered=True):
    glyphs = generator.text(string, layout.dbu, text_height / 0.7)
    if rotate:
        glyphs.transform(db.Trans(db.Trans.R90))
    box = glyphs.bbox()
    anchor = box.center() if centered else db.Point(box.left, box.center().y)
    glyphs.move(x - anchor.x, y - anchor.y)
    top.shapes(layers["text"]).insert(glyphs)


top.shapes(layers["die"]).insert(outline(die, round(1.5 * line)))
top.shapes(layers["cells"]).insert(cells)

for (group, label), box in labels:
    top.shapes(layers[group]).insert(box)
    top.shapes(layers["text"]).insert(outline(box, line))
    add_text(label, box.center().x, box.center().y, box.height() > box.width())

# Marked cells are drawn as squares of 5 pixels at least, so each shows.
# Over wires they grow to 9 pixels with a dark edge, and are drawn last,
# because the wires end on them.
marker = round(max(0.5, 2.5 * um_per_pixel) * dbu)
if not wire_names:
    for box in marked:
        center = box.center()
        top.shapes(layers["marked"]).insert(db.Box(center.x - marker, center.y - marker, center.x + marker, center.y + marker))

# Each pin stands on the edge nearest to it, as a tick pointing outward.
for name, x, y in pins:
    edge = edge_of(x, y)
    group = pin_group(name)
    if edge == "west":
        layer = "pin_other" if isinstance(group, str) else ("lane_even" if group % 2 == 0 else "lane_odd")
        shape = db.Box(die.left - tick, y - tick_width // 2, die.left, y + tick_width // 2)
    elif edge == "east":
        layer = "pin_other"
        shape = db.Box(die.right, y - tick_width // 2, die.right + tick, y + tick_width // 2)
    elif edge == "south":
        layer = "pin_south"
        shape = db.Box(x - tick_width // 2, die.bottom - tick, x + tick_width // 2, die.bottom)
    else:
        layer = "pin_other"
        shape = db.Box(x - tick_width // 2, die.top, x + tick_width // 2, die.top + tick)
    top.shapes(layers[layer]).insert(shape)

# Large pictures name the pin groups of the west and south edges, where the
# text fits beside the ticks.
pin_labels = width >= 600
if pin_labels:
    for edge, group, first, last in runs:
        center = (first + last) // 2
        if edge == "west" and isinstance(group, int):
            add_text(str(group), die.left - tick - round(1.2 * text_height * dbu), center)
        elif edge == "west":
            add_text("ADDRESS, HANDSHAKE", die.left - tick - round(1.2 * text_height * dbu), center, rotate=True)
        elif edge == "south":
            add_text(group.upper(), center, die.bottom - tick - round(1.2 * text_height * dbu))

# Scale bar under the south pins
scale = max(length for length in (5, 10, 20, 50, 100, 200, 500) if length <= max(5, 0.2 * die.width() / dbu))
bar_top = die.bottom - round(1.5 * tick + (2.6 if pin_labels else 0.6) * text_height * dbu)
bar = db.Box(die.left, bar_top - round(0.4 * text_height * dbu), die.left + scale * dbu, bar_top)
top.shapes(layers["die"]).insert(bar)
add_text("%d UM" % scale, bar.right + round(text_height * dbu), bar.center().y, centered=False)

# Wires are drawn 2 pixels wide at least, under the marks alone
wire_width = round(max(0.1, 2 * um_per_pixel) * dbu)
for path in wires:
    for first, second in zip(path, path[1:]):
        top.shapes(layers["wires"]).insert(db.Path([db.Point(*first), db.Point(*second)],
                                                   wire_width, wire_width // 2, wire_width // 2))

# Marks over wires
if wire_names:
    marker = round(max(0.5, 4.5 * um_per_pixel) * dbu)
    edge = round(max(0.1, 1.2 * um_per_pixel) * dbu)
    for box in marked:
        center = box.center()
        square = db.Box(center.x - marker, center.y - marker, center.x + marker, center.y + marker)
        top.shapes(layers["marked_over_wires"]).insert(square)
        top.shapes(layers["marked_edge"]).insert(outline(square, edge))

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
for index, color in enumerate(colors.values()):
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@1" % index
    node.fill_color = node.frame_color = int(color[1:], 16)
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)

margin = 1.5 * tick / dbu
west = margin + (2.4 * text_height if pin_labels else 0.0)
frame = db.DBox(die.left / dbu - west, bar.bottom / dbu - 1.2 * text_height,
                die.right / dbu + margin, die.top / dbu + margin)
height = round(width * frame.height() / frame.width())
view.save_image_with_options(image_path, width, height, 0, 1, 0, frame, False)
print("layout_image: %d cells, %d marked, %d memories, %d pins, labels %.1f um high, %d x %d px, %s"
      % (cell_count, len(marked), len(memories), len(pins), text_height, width, height, image_path))
if wire_names:
    print("layout_image: %d nets drawn, %d wires, %d segments"
          % (len(wired_names), len(wires), sum(len(path) - 1 for path in wires)))
