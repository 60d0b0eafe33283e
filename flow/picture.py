import re
import sys

import klayout.db as db
import klayout.lay as lay
import klayout.tl as tl

def_file, floorplan_png, grid_png = sys.argv[1:4]
lefs = sys.argv[4:]

# twice the width at which the README shows the picture
pixels = 960

# outlines of the cells and macros
outlines = {}
for lef in lefs:
    library = db.Layout()
    options = db.LoadLayoutOptions()
    options.lefdef_config.produce_cell_outlines = True
    library.read(lef, options)
    for cell in library.each_cell():
        if not cell.bbox().empty():
            outlines[cell.name] = cell.bbox()

# final layout without its signal routing
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_routing = False
config.produce_via_geometry = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_labels = False
config.instance_property_name = "name"
config.pin_property_name = "name"
layout = db.Layout()

# The reader warns once for each layer of the routing that is left out.
verbosity = tl.Logger.verbosity
tl.Logger.set_verbosity(-1)
layout.read(def_file, options)
tl.Logger.set_verbosity(verbosity)
top = layout.top_cell()


def layer_index(name):
    index = layout.find_layer(db.LayerInfo(name))
    if index is None:
        sys.exit(f"{def_file}: nothing on {name}")
    return index


die = db.Region(top.begin_shapes_rec(layer_index("OUTLINE"))).bbox()
reserve = db.Region(top.begin_shapes_rec(layer_index("M7.BLK")))

# The fill, decap and tap cells cover every row, so they mark out the area of
# the standard cells that the logic cells are drawn over.
groups = {"fakeram_256x128": "window", "fakeram7_64x256": "quarter", "fakeram7_128x64": "block"}
rows = db.Region()
cells = db.Region()
macros = []
spares = {}
for instance in top.each_inst():
    master = layout.cell(instance.cell_index).name
    if master not in outlines:
        continue
    box = outlines[master].transformed(instance.trans)
    if master in groups:
        macros.append((instance.property("name"), groups[master], box))
        continue
    rows.insert(box)
    if not re.match(r"(FILLER|DECAP|TAPCELL)", master):
        cells.insert(box)
    spare = re.match(r"(spare_\d+_\d+)_", str(instance.property("name")))
    if spare:
        spares[spare.group(1)] = spares.get(spare.group(1), db.Box()) + box
# clusters whose spares a metal change used drive nets named after the cluster
with open(def_file) as handle:
    used = set(re.findall(r"^\s*- (spare_\d+_\d+)_eco\d+\b", handle.read(), re.MULTILINE))
if len(macros) != 14:
    sys.exit(f"{def_file}: {len(macros)} SRAM macros")
print(f"{def_file}: {cells.count()} cells, {len(macros)} macros, {reserve.count()} reserve bands, {len(spares)} spare clusters")

picture = db.Layout()
picture.dbu = layout.dbu
floorplan = picture.create_cell("floorplan")
grid = picture.create_cell("grid")
styles = []


def um(value):
    return round(value / picture.dbu)


def layer(fill, frame, hatched=False, width=1):
    styles.append((fill, frame, hatched, width))
    return picture.layer(len(styles), 0)


def text(string, x, y, height, anchor="center", vertical=False):
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, picture.dbu, height * picture.dbu / generator.dheight())
    if vertical:
        region.transform(db.Trans(db.Trans.R90))
    box = region.bbox()
    left = {"center": x - box.width() // 2, "left": x, "right": x - box.width()}[anchor]
    return region.moved(left - box.left, y - box.center().y)


def legend(cell, entries, x, y, height):
    for shape_layer, name in entries:
        cell.shapes(shape_layer).insert(db.Box(x, y - height // 2, x + 2 * height, y + height // 2))
        label = text(name, x + 3 * height, y, height, "left")
        cell.shapes(text_layer).insert(label)
        x = label.bbox().right + 2 * height


# layers from bottom to top
row_layer = layer("#e6e9ed", None)
cell_layer = layer("#a9b3be", None)
sram_layers = {
    "window": layer("#4a7ebb", "#1d3a5f", width=2),
    "quarter": layer("#5a9e4b", "#2b5523", width=2),
    "block": layer("#e08a2c", "#7a4510", width=2),
}
grid_reserve_layer = layer("#f6d5d5", None)
strap_layers = {"M5": layer("#3b6fd4", None), "M6": layer("#2e9e5e", None), "M7": layer("#b8312f", None)}
outline_layer = layer(None, "#303030", width=2)
reserve_layer = layer("#c0392b", None, hatched=True)
pin_layers = {"M4": layer("#7d3c98", None), "M5": layer("#1a1a1a", None)}
die_layer = layer(None, "#303030", width=2)
label_layer = layer("#ffffff", None)
text_layer = layer("#1a1a1a", None)

spare_layer = layer("#d81b60", "#1a1a1a")
used_layer = layer("#fbc02d", "#1a1a1a")
spare_size = um(5.0)
label_height = um(6.0)
legend_height = um(6.0)
tick_length = um(6.0)
tick_width = um(0.8)

# floorplan: cells, SRAMs, M7 reserve and pins
floorplan.shapes(row_layer).insert(rows.merged())
floorplan.shapes(cell_layer).insert(cells.merged())
for name, group, box in macros:
    floorplan.shapes(sram_layers[group]).insert(box)
floorplan.shapes(reserve_layer).insert(reserve)
floorplan.shapes(die_layer).insert(die)

# spare clusters, each a square over its cells, which are too small to see
for name, box in spares.items():
    centre = box.center()
    floorplan.shapes(used_layer if name in used else spare_layer).insert(db.Box(centre.x - spare_size // 2, centre.y - spare_size // 2,
                                                centre.x + spare_size // 2, centre.y + spare_size // 2))

# SRAM labels, upright in the tall windows
for name, group, box in macros:
    centre = box.center()
    if group == "block":
        label = text("CB", centre.x, centre.y, label_height)
    else:
        reference = re.search(r"_ref(\d)", name).group(1)
        label = text(f"REF {reference}", centre.x, centre.y, label_height, vertical=group == "window")
    floorplan.shapes(label_layer).insert(label)

# Each pin is drawn as a tick out from its edge, because the pins themselves
# are far under a pixel at the size of the picture.
interfaces = {}
for layer_name, pin_layer in pin_layers.items():
    for shape in top.shapes(layer_index(f"{layer_name}.PIN")).each():
        box = shape.bbox()
        x = box.center().x
        y = box.center().y
        if box.left <= die.left:
            edge = "west"
            tick = db.Box(die.left - tick_length, y - tick_width // 2, die.left, y + tick_width // 2)
        elif box.right >= die.right:
            edge = "east"
            tick = db.Box(die.right, y - tick_width // 2, die.right + tick_length, y + tick_width // 2)
        elif box.top >= die.top:
            edge = "north"
            tick = db.Box(x - tick_width // 2, die.top, x + tick_width // 2, die.top + tick_length)
        else:
            edge = "south"
            tick = db.Box(x - tick_width // 2, die.bottom - tick_length, x + tick_width // 2, die.bottom)
        floorplan.shapes(pin_layer).insert(tick)
        interface = str(shape.property("name")).split("_")[0].upper()
        interfaces.setdefault((edge, interface), []).append(x if edge in ("north", "south") else y)

# interfaces of more than two pins, named beside the middle of their ticks
gap = um(2.0)
for (edge, interface), positions in interfaces.items():
    if len(positions) <= 2:
        continue
    middle = sorted(positions)[len(positions) // 2]
    if edge == "west":
        label = text(interface, die.left - tick_length - gap, middle, label_height, "right")
    elif edge == "east":
        label = text(interface, die.right + tick_length + gap, middle, label_height, "left")
    elif edge == "north":
        label = text(interface, middle, die.top + tick_length + gap + label_height // 2, label_height)
    else:
        label = text(interface, middle, die.bottom - tick_length - gap - label_height // 2, label_height)
    floorplan.shapes(text_layer).insert(label)

legend_y = floorplan.bbox().bottom - um(4.0) - legend_height
legend(floorplan, [(sram_layers["window"], "WINDOW SRAM"), (sram_layers["quarter"], "QUARTER SRAM"),
                   (sram_layers["block"], "CURRENT-BLOCK SRAM")], die.left, legend_y, legend_height)
legend(floorplan, [(row_layer, "ROWS"), (cell_layer, "CELLS"), (reserve_layer, "M7 RESERVE"), (pin_layers["M4"], "M4 PINS"),
                   (pin_layers["M5"], "M5 PINS")], die.left, legend_y - 2 * legend_height, legend_height)
if spares:
    entries = [(spare_layer, f"SPARE CLUSTERS ({len(spares)})")]
    if used:
        entries.append((used_layer, f"WITH USED SPARES ({len(used)})"))
    legend(floorplan, entries, die.left, legend_y - 4 * legend_height, legend_height)

# power grid: straps on M5 to M7 over the SRAM outlines, with the reserve
for name, group, box in macros:
    grid.shapes(outline_layer).insert(box)
grid.shapes(grid_reserve_layer).insert(reserve)
for layer_name, strap_layer in strap_layers.items():
    grid.shapes(strap_layer).insert(db.Region(top.begin_shapes_rec(layer_index(layer_name))))
grid.shapes(die_layer).insert(die)
legend(grid, [(strap_layers["M5"], "M5"), (strap_layers["M6"], "M6"), (strap_layers["M7"], "M7"),
              (grid_reserve_layer, "M7 RESERVE"), (outline_layer, "SRAM")],
       die.left, die.bottom - um(4.0) - legend_height, legend_height)

# drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
hatch = view.add_stipple("hatch", [(0x8080 >> row | 0x8080 << (16 - row)) & 0xffff for row in range(16)], 16)
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for number, (fill, frame, hatched, width) in enumerate(styles, 1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    if fill:
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = hatch if hatched else 0
    else:
        node.dither_pattern = 1
    node.frame_color = int((frame or fill)[1:], 16)
    node.width = width
    view.insert_layer(view.end_layers(), node)

for cell, png in ((floorplan, floorplan_png), (grid, grid_png)):
    view.select_cell(cell.cell_index(), 0)
    frame = cell.bbox().enlarged(um(3.0), um(3.0))
    height = round(pixels * frame.height() / frame.width())
    view.save_image_with_options(png, pixels, height, 0, 2, 0, frame.to_dtype(picture.dbu), False)
    print(f"{png}: {pixels} x {height} pixels")
