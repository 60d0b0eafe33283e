#!/usr/bin/env python3
# usage: scripts/read_gds.py LYT GDS LEF TOP
# Reads the merged GDS and holds its outline and pin labels to the abstract.

import re
import struct
import sys

import klayout.db as db

lyt, gds, lef, top_name = sys.argv[1:5]
misses = 0


def check(condition, text):
    global misses
    print(("ok   " if condition else "MISS ") + text)
    if not condition:
        misses += 1


def finish():
    if misses:
        print(f"{misses} misses")
        sys.exit(1)
    print("no misses")
    sys.exit(0)


# GDS layers of the kit's map, by the LEF layer's name and purpose
with open(lyt) as file:
    mapping = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", file.read(), re.S)
if not mapping:
    sys.exit(f"{lyt}: no LEF/DEF layer map")
layers = {}
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", mapping.group(1)):
    layers[name] = (int(layer), int(datatype))
if "DIEAREA" not in layers:
    sys.exit(f"{lyt}: no DIEAREA in the layer map")


# the abstract: size and the rectangles of every pin by layer
def read_abstract(path):
    size = None
    pins = {}
    macro = None
    pin = None
    layer = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = words[1]
            elif macro != top_name:
                continue
            elif keyword == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                sys.exit(f"{path}:{number}: origin {words[1]} {words[2]}, which this check does not read")
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = []
            elif keyword == "OBS":
                pin = None
            elif keyword == "LAYER" and pin:
                layer = words[1]
            elif keyword == "RECT" and pin:
                if words[1] == "MASK":
                    words = words[2:]
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pins[pin].append((layer, db.DBox(x1, y1, x2, y2)))
            elif keyword in ("POLYGON", "PATH") and pin:
                sys.exit(f"{path}:{number}: pin {pin} has a {keyword}, which this check does not read")
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if size is None:
        sys.exit(f"{path}: no macro {top_name} with a SIZE")
    return size, pins


# header dates: every library and structure header of the stream, by record
def header_dates(path):
    dates = []
    with open(path, "rb") as file:
        data = file.read()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4:
            break
        if kind >> 8 in (0x01, 0x05):
            dates.append(data[position + 4:position + length])
        position += length
    return dates


size, pins = read_abstract(lef)
check(len(pins) > 0, f"{len(pins)} pins in {lef}")

layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
check(len(tops) == 1, f"{len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])})")
top = layout.cell(top_name)
check(top is not None and top.is_top(), f"top cell {top_name}")
if top is None:
    finish()

dates = header_dates(gds)
dated = [date for date in dates if any(date)]
check(dates and not dated, f"zero dates in {len(dates)} library and structure headers ({len(dated)} with a date)")

# outline: the cell's extent and its die-area box against the abstract's size
def same(first, second):
    edges = zip((first.left, first.bottom, first.right, first.top), (second.left, second.bottom, second.right, second.top))
    return all(abs(one - other) <= layout.dbu for one, other in edges)


grid = layout.dbu
outline = db.DBox(0, 0, *size)
check(same(top.dbbox(), outline), f"cell extent {top.dbbox()} against the abstract {outline}")
index = layout.find_layer(*layers["DIEAREA"])
boxes = [shape.dbbox() for shape in top.shapes(index).each()] if index is not None else []
check(len(boxes) == 1 and same(boxes[0], outline), f"die area {boxes[:2]} against the abstract {outline}")

# labels: one with each pin's name inside one of its rectangles, on the
# label purpose of the rectangle's layer and on a pin shape of the GDS
labels = {}
for name in sorted({name.split(".")[0] for name in layers if name.endswith(".LABEL")}):
    label_index = layout.find_layer(*layers[f"{name}.LABEL"])
    pin_index = layout.find_layer(*layers.get(f"{name}.PIN", (-1, -1)))
    if label_index is None:
        continue
    shapes = db.Region(top.shapes(pin_index)) if pin_index is not None else db.Region()
    for shape in top.shapes(label_index).each(db.Shapes.STexts):
        text = shape.text
        covered = not shapes.interacting(db.Region(db.Box(text.x - 1, text.y - 1, text.x + 1, text.y + 1))).is_empty()
        labels.setdefault(text.string, []).append((name, db.DPoint(text.x * grid, text.y * grid), covered))

unlabelled = []
uncovered = []
for pin, rectangles in sorted(pins.items()):
    found = [covered for layer, box in rectangles for label_layer, point, covered in labels.get(pin, [])
             if label_layer == layer and box.contains(point)]
    if not found:
        unlabelled.append(pin)
    elif not any(found):
        uncovered.append(pin)
extra = sorted(set(labels) - set(pins))
check(not unlabelled, f"every pin labelled within its shape on its layer ({len(unlabelled)} not: {unlabelled[:5]})")
check(not uncovered, f"every label on a pin shape of the GDS ({len(uncovered)} not: {uncovered[:5]})")
check(not extra, f"no label without a pin ({len(extra)}: {extra[:5]})")

finish()
