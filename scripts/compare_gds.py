#!/usr/bin/env python3
# usage: scripts/compare_gds.py LYT BASE_GDS GDS
# Compares two GDS files layer by layer on their hierarchy and fails where a
# layer other than the drawn metal and vias from M1 to M4 differs.

import os
import re
import sys
import time

import klayout.db as db

lyt, base_file, new_file = sys.argv[1:4]
start = time.time()

# layer names of the kit
with open(lyt) as file:
    technology = file.read()
mapping = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", technology, re.S)
properties = re.search(r"<layer-properties_file>(.*?)</layer-properties_file>", technology)
if not mapping or not properties:
    sys.exit(f"{lyt}: no LEF/DEF layer map or no layer properties file")
routing = {}
names = {}
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", mapping.group(1)):
    routing[name] = (int(layer), int(datatype))
    names.setdefault((int(layer), int(datatype)), name)
with open(os.path.join(os.path.dirname(lyt), properties.group(1))) as file:
    for layer, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]+?)\s*</name>", file.read()):
        names[(int(layer), int(datatype))] = name

# Only the drawn shapes of M1 to M4 and the vias between them may change.
# Their pin and label datatypes are held with the base layers, because the
# ports and the cells' pins must not move.
free_names = ["M1", "V1", "M2", "V2", "M3", "V3", "M4"]
missing = [name for name in free_names if name not in routing]
if missing:
    sys.exit(f"{lyt}: the layer map has no {', '.join(missing)}")
free = {routing[name] for name in free_names}

layouts = []
for path in (base_file, new_file):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells")
    layouts.append(layout)
    print(f"{path}: top {tops[0].name}, {layout.cells()} cells, {tops[0].child_instances()} instances in the top cell")
base, new = layouts
if base.top_cell().name != new.top_cell().name:
    sys.exit(f"top cells differ: {base.top_cell().name} and {new.top_cell().name}")


# layers that a cell holds with everything below it
def cell_layers(layout):
    own = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for cell in layout.each_cell():
            if not cell.shapes(index).is_empty():
                own.setdefault(cell.cell_index(), set()).add(key)
    held = {}
    for cell_index in layout.each_cell_bottom_up():
        layers = set(own.get(cell_index, set()))
        for child in layout.cell(cell_index).each_child_cell():
            layers |= held[child]
        held[cell_index] = layers
    return held


held = [cell_layers(base), cell_layers(new)]
shape_counts = {}
instance_counts = {}
examples = {}
faults = []
state = {"cell": "", "layer": None}


def note(counts, key, text):
    counts[key] = counts.get(key, 0) + 1
    found = examples.setdefault(key, [])
    if len(found) < 4:
        found.append(text)


def instance_name(layout, prop_id):
    if not prop_id:
        return ""
    values = [str(value) for value in layout.properties_hash(prop_id).values()]
    return " " + ",".join(values)


def on_instance(side, mark):
    def handler(instance, prop_id):
        layout = layouts[side]
        cell_name = layout.cell(instance.cell_index).name
        text = f"{mark} {cell_name}{instance_name(layout, prop_id)} at {instance.trans} in {state['cell']}"
        for key in held[side][instance.cell_index]:
            note(instance_counts, key, text)
    return handler


def on_shape(mark):
    def handler(shape, prop_id):
        note(shape_counts, state["layer"], f"{mark} {shape} in {state['cell']}")
    return handler


def on_only_cell(side, mark):
    def handler(cell):
        layout = layouts[side]
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in cell.each_shape(index):
                note(shape_counts, (info.layer, info.datatype), f"{mark} {shape} in {cell.name}, a cell of one file alone")
        for instance in cell.each_inst():
            on_instance(side, mark)(instance.cell_inst, instance.prop_id)
    return handler


def on_begin_cell(cell_a, cell_b):
    state["cell"] = cell_a.name if cell_a else cell_b.name


def on_begin_layer(info, index_a, index_b):
    state["layer"] = (info.layer, info.datatype)


def on_only_layer(mark):
    def handler(info, *_):
        key = (info.layer, info.datatype)
        note(shape_counts, key, f"{mark} layer of one file alone in {state['cell']}")
    return handler


difference = db.LayoutDiff()
difference.on_dbu_differs = lambda dbu_a, dbu_b: faults.append(f"database units {dbu_a} and {dbu_b}")
difference.on_cell_name_differs = lambda cell_a, cell_b: faults.append(f"cell {cell_a.name} named {cell_b.name}")
difference.on_begin_cell = on_begin_cell
difference.on_begin_layer = on_begin_layer
difference.on_cell_in_a_only = on_only_cell(0, "-")
difference.on_cell_in_b_only = on_only_cell(1, "+")
difference.on_layer_in_a_only = on_only_layer("-")
difference.on_layer_in_b_only = on_only_layer("+")
difference.on_instance_in_a_only = on_instance(0, "-")
difference.on_instance_in_b_only = on_instance(1, "+")
for kind in ("polygon", "path", "box", "text", "edge", "edge_pair"):
    setattr(difference, f"on_{kind}_in_a_only", on_shape("-"))
    setattr(difference, f"on_{kind}_in_b_only", on_shape("+"))
equal = difference.compare(base, new, db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.DontSummarizeMissingLayers)

# verdict by layer
layers = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))
layers |= set(shape_counts) | set(instance_counts)
misses = 0
differing = 0
for key in sorted(layers):
    label = f"{key[0]}/{key[1]} {names.get(key, 'not in the layer map')}"
    shapes = shape_counts.get(key, 0)
    instances = instance_counts.get(key, 0)
    if not shapes and not instances:
        print(f"ok   {label}: equal")
        continue
    differing += 1
    text = f"{label}: differs, {shapes} shapes and {instances} instances"
    if key in free:
        print(f"ok   {text}, allowed")
    else:
        print(f"MISS {text}, held from the base")
        misses += 1
    for example in examples[key]:
        print(f"       {example}")
for fault in faults:
    print(f"MISS {fault}")
    misses += 1
if not equal and not differing and not faults:
    print("MISS the layouts differ in a way that no layer shows")
    misses += 1

print(f"{len(layers)} layers, {differing} differ, {misses} misses, {time.time() - start:.0f} s")
if misses:
    print("GDS FAIL")
    sys.exit(1)
print("GDS PASS")
