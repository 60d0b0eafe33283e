#!/usr/bin/env python3
import argparse
import gzip
import itertools
import json
import math
import re
import sys

SPARES = [
    ("inv", "INVx1", 4), ("buf", "BUFx2", 2), ("nand2", "NAND2x1", 2), ("nor2", "NOR2x1", 2),
    ("and2", "AND2x2", 1), ("or2", "OR2x2", 1), ("nand3", "NAND3x1", 1), ("nor3", "NOR3x1", 1),
    ("aoi21", "AOI21x1", 1), ("oai21", "OAI21x1", 1), ("aoi22", "AOI22x1", 1), ("oai22", "OAI22x1", 1),
    ("xor2", "XOR2x1", 1), ("xnor2", "XNOR2x1", 1), ("icg", "ICGx1", 1), ("flop", "SDFHx1", 2),
    ("tie", "TIELOx1", 1),
]
FLAVOUR = "_ASAP7_75t_R"
HOLD_CELLS = ["HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"]

# cluster plan
GRID_UM = 30.0
REACH_UM = 25.0
NAME_UM = 15.0
HALO_UM = 2.0

# hold
TARGET_PS = 6.0
# The flow's last report of release 1.2's layout read +6.2 ps of hold at FF
# where sign-off read +2.1 ps, so the flow's own repair sees hold 4.1 ps too good.
READING_MARGIN_PS = 4.1
HOLD_SLEW_PS = 10.0
HOLD_LOAD_FF = 1.0

# clock of the spare gate
# The leaf slew is taken at the tree's limit (clock-tree settings), and the
# tree's share of one more sink is release 1.1's free tree over its pins
# (Colobus-ME specification, section Power).
CLOCK_SLEW_PS = 55.0
TREE_SHARE_UW = 0.720

GOALS = {"power_mw": 114.4, "standard_cell_power_mw": 42.05}


def fail(message):
    print(f"hold-estimate: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as source:
                return source.read()
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def attr(self, name, default=None):
        values = self.attrs.get(name)
        return values[0] if values else default

    def find(self, kind, arg=None):
        return [group for group in self.groups
                if group.kind == kind and (arg is None or (group.args and group.args[0] == arg))]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def parse_liberty_block(text, where):
    tokens = TOKEN.findall(re.sub(r"/\*.*?\*/", " ", text.replace("\\\n", " "), flags=re.S))
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                fail(f"unparsed liberty in {where}: unbalanced braces")
            position += 1
            continue
        if position + 1 >= len(tokens):
            fail(f"unparsed liberty in {where}: '{token}' at the end")
        follower = tokens[position + 1]
        if follower == ":":
            # the kit leaves out the ';' after some simple attributes
            if position + 2 >= len(tokens) or tokens[position + 2] in "(){}:;,":
                fail(f"unparsed liberty in {where}: no value after {token}")
            stack[-1].attrs.setdefault(token, []).append(tokens[position + 2].strip('"'))
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif follower == "(":
            close = position + 2
            while close < len(tokens) and tokens[close] != ")":
                close += 1
            if close >= len(tokens):
                fail(f"unparsed liberty in {where}: no ')' after {token}")
            args = [word.strip('"') for word in tokens[position + 2:close] if word != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            elif after == ";":
                stack[-1].attrs.setdefault(token, []).append(args)
                position = close + 2
            else:
                fail(f"unparsed liberty in {where}: '{after}' after {token}(...)")
        else:
            fail(f"unparsed liberty in {where}: '{token}' '{follower}'")
    if len(stack) != 1:
        fail(f"unparsed liberty in {where}: unbalanced braces")
    return root


def read_cells(paths, names):
    cells = {}
    header = {}
    for path in paths:
        text = read_text(path)
        if not re.search(r"^\s*library\s*\(", text, flags=re.M):
            fail(f"unparsed liberty {path}: no library group")
        voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
        if voltage:
            header["volts"] = float(voltage.group(1))
        for name in names:
            match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
            if not match:
                continue
            depth = 0
            for end in range(match.end() - 1, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            else:
                fail(f"unparsed liberty {path}: cell {name} is not closed")
            cells[name] = parse_liberty_block(text[match.end():end], f"{path} cell {name}")
    missing = [name for name in names if name not in cells]
    if missing:
        fail(f"no liberty for {', '.join(missing)} in {', '.join(paths)}")
    if "volts" not in header:
        fail(f"no nom_voltage in {', '.join(paths)}")
    return cells, header["volts"]


def numbers(values):
    try:
        return [float(word) for text in values for word in text.replace(",", " ").split()]
    except ValueError:
        fail(f"unparsed liberty table values {values}")


def table_value(table, first, second=None):
    rows = numbers(table.attrs["values"][0])
    if "index_1" not in table.attrs:
        return rows[0]
    index_1 = numbers(table.attrs["index_1"][0])
    index_2 = numbers(table.attrs["index_2"][0]) if "index_2" in table.attrs else [0.0]
    if len(rows) != len(index_1) * len(index_2):
        fail(f"liberty table of {len(rows)} values on {len(index_1)} x {len(index_2)} points")

    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        low = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
        return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])

    low_1, high_1, weight_1 = bracket(index_1, first)
    low_2, high_2, weight_2 = bracket(index_2, second if second is not None else 0.0)
    width = len(index_2)

    def at(row, column):
        return rows[row * width + column]

    near = at(low_1, low_2) + (at(low_1, high_2) - at(low_1, low_2)) * weight_2
    far = at(high_1, low_2) + (at(high_1, high_2) - at(high_1, low_2)) * weight_2
    return near + (far - near) * weight_1


# when and function expressions

EXPRESSION = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']")


def parse_expression(text):
    tokens = EXPRESSION.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"unparsed expression '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() else fail(f"unparsed expression '{text}'")
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = operation(0)
            if take() != ")":
                fail(f"unparsed expression '{text}'")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            fail(f"unparsed expression '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    levels = [(("+", "|"), "or"), (("^",), "xor"), (("*", "&"), "and")]

    def operation(level):
        operators, kind = levels[level]
        operand = (lambda: operation(level + 1)) if level + 1 < len(levels) else primary
        node = operand()
        while peek() in operators:
            take()
            node = (kind, node, operand())
        return node

    tree = operation(0)
    if position != len(tokens):
        fail(f"unparsed expression '{text}'")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return values[node[1]]
    if kind == "not":
        return not evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(pins_of(child) for child in node[1:]))


def probability(text, states):
    tree = parse_expression(text)
    pins = sorted(pins_of(tree))
    unknown = [pin for pin in pins if pin not in states]
    if unknown:
        fail(f"no state for {', '.join(unknown)} in '{text}'")
    total = 0.0
    for bits in itertools.product((False, True), repeat=len(pins)):
        weight = 1.0
        for pin, bit in zip(pins, bits):
            weight *= states[pin] if bit else 1.0 - states[pin]
        if weight and evaluate(tree, dict(zip(pins, bits))):
            total += weight
    return total


def pin_states(cell, inputs):
    states = dict(inputs)
    for pin in cell.find("pin"):
        name = pin.args[0]
        function = pin.attr("function")
        if name in states or pin.attr("direction") != "output" or function is None:
            continue
        chance = probability(function, states)
        states[name] = chance if chance in (0.0, 1.0) else 0.5
    return states


def leakage_pw(cell, states):
    primary = {group.args[0] for group in cell.find("pg_pin") if group.attr("pg_type") == "primary_power"}
    certain = None
    weighted = 0.0
    covered = 0.0
    unconditional = None
    for group in cell.find("leakage_power"):
        if group.attr("related_pg_pin") not in primary:
            continue
        value = float(group.attr("value"))
        when = group.attr("when")
        if when is None:
            unconditional = value
            continue
        chance = probability(when, states)
        if chance == 1.0:
            certain = value
        weighted += value * chance
        covered += chance
    if certain is not None:
        return certain
    rest = unconditional if unconditional is not None else float(cell.attr("cell_leakage_power", 0.0))
    return weighted + rest * max(0.0, 1.0 - covered)


# The sign-off power tool adds every internal_power group of a pin, whatever
# its supply pin, each weighted by the chance of its condition.
def input_energy_fj(cell, pin_name, slew, states):
    pins = cell.find("pin", pin_name)
    if not pins:
        fail(f"no pin {pin_name} in the liberty cell")
    energy = 0.0
    for group in pins[0].find("internal_power"):
        edges = [table_value(table, slew) for kind in ("rise_power", "fall_power") for table in group.find(kind)]
        if not edges:
            fail(f"internal_power of {pin_name} without tables")
        when = group.attr("when")
        chance = probability(when, states) if when else 1.0
        energy += sum(edges) / len(edges) * 2 * chance
    return energy


def pin_capacitance(cell, pin_name):
    pins = cell.find("pin", pin_name)
    if not pins or pins[0].attr("capacitance") is None:
        fail(f"no capacitance on pin {pin_name}")
    return float(pins[0].attr("capacitance"))


def buffer_delay_ps(cell, slew, load):
    pins = [pin for pin in cell.find("pin") if pin.attr("direction") == "output"]
    arcs = [arc for pin in pins for arc in pin.find("timing")]
    tables = [table for arc in arcs for kind in ("cell_rise", "cell_fall") for table in arc.find(kind)]
    if len(tables) < 2:
        fail("hold cell without cell_rise and cell_fall")
    return sum(table_value(table, slew, load) for table in tables) / len(tables)


# lef and def

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                try:
                    sizes[macro] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    fail(f"unparsed SIZE of {macro} in {path}: {line.strip()}")
                macro = None
    if not sizes:
        fail(f"no macro sizes in {', '.join(paths)}")
    return sizes


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


def read_layout(path, cell_sizes, macro_sizes):
    units = None
    rows = []
    registers = []
    macros = []
    in_components = False
    for line in read_text(path).splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("ROW "):
            match = ROW.match(line)
            if not match:
                fail(f"unparsed row in {path}: {line.strip()}")
            rows.append([int(value) for value in match.groups()])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components and line.lstrip().startswith("- "):
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            name = re.sub(r"\\(.)", r"\1", name)
            if master.startswith("SDFH"):
                width, height = cell_sizes.get(re.sub(r"_ASAP7_75t_\w+$", FLAVOUR, master), (0.0, 0.0))
                registers.append((name, int(x), int(y), width, height))
            elif master in macro_sizes:
                width, height = macro_sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((name, int(x), int(y), width, height))
    if units is None or not rows or not registers or not macros:
        fail(f"unparsed layout {path}: units, rows, registers or macros missing")
    left = min(row[0] for row in rows) / units
    bottom = min(row[1] for row in rows) / units
    right = max(row[0] + row[2] * row[4] for row in rows) / units
    top = max(row[1] for row in rows) / units + cell_sizes[f"INVx1{FLAVOUR}"][1]
    registers = [(name, x / units + width / 2, y / units + height / 2) for name, x, y, width, height in registers]
    macros = [(name, x / units, y / units, x / units + width, y / units + height) for name, x, y, width, height in macros]
    return (left, bottom, right, top), registers, macros


def plan_clusters(core, registers, macros):
    left, bottom, right, top = core
    blocked = [(x0 - HALO_UM, y0 - HALO_UM, x1 + HALO_UM, y1 + HALO_UM) for _, x0, y0, x1, y1 in macros]

    def inside(x, y):
        return any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in blocked)

    def move_off(x, y):
        if not inside(x, y):
            return x, y
        choices = []
        for x0, y0, x1, y1 in blocked:
            if x0 < x < x1 and y0 < y < y1:
                for point in ((x0, y), (x1, y), (x, y0), (x, y1)):
                    if left <= point[0] <= right and bottom <= point[1] <= top and not inside(*point):
                        choices.append((math.dist(point, (x, y)), point))
        if not choices:
            fail(f"no free place near the grid point ({x:.1f}, {y:.1f})")
        return min(choices)[1]

    # window band and its pin channels
    band = [macro for macro in macros if macro[4] >= top - HALO_UM]
    band_bottom = min(macro[2] for macro in band) if band else top
    band_height = top - band_bottom
    edges = sorted((x0 - HALO_UM, x1 + HALO_UM) for _, x0, _, x1, _ in band)
    channels = []
    start = left
    for x0, x1 in edges + [(right, right)]:
        if x0 > start:
            channels.append((start, x0))
        start = max(start, x1)
    centres = []
    for x0, x1 in channels:
        holders = [name for name, x, y in registers if x0 <= x <= x1 and y >= band_bottom]
        if not holders:
            continue
        half = (x1 - x0) / 2
        if half >= REACH_UM:
            fail(f"channel x {x0:.1f} to {x1:.1f} is wider than a cluster reaches")
        count = math.ceil(band_height / (2 * math.sqrt(REACH_UM ** 2 - half ** 2)))
        centres += [((x0 + x1) / 2, band_bottom + band_height * (k + 0.5) / count, "channel") for k in range(count)]
    channel_count = len(centres)

    # grid over the rest
    grid_top = band_bottom - HALO_UM
    columns = math.ceil((right - left) / GRID_UM)
    grid_rows = math.ceil((grid_top - bottom) / GRID_UM)
    pitch_x = (right - left) / columns
    pitch_y = (grid_top - bottom) / grid_rows
    moved = 0
    for column in range(columns):
        for row in range(grid_rows):
            x, y = left + pitch_x * (column + 0.5), bottom + pitch_y * (row + 0.5)
            place = move_off(x, y)
            moved += place != (x, y)
            centres.append((place[0], place[1], "grid"))
    grid_count = len(centres) - channel_count

    # gaps
    nearest = [min(math.dist((x, y), centre[:2]) for centre in centres) for _, x, y in registers]
    while max(nearest) > REACH_UM:
        worst = max(range(len(registers)), key=nearest.__getitem__)
        _, x, y = registers[worst]
        centres.append((x, y, "gap"))
        nearest = [min(distance, math.dist((x, y), point[1:])) for distance, point in zip(nearest, registers)]
    worst = max(range(len(registers)), key=nearest.__getitem__)
    return {
        "centres": centres, "channels": len(channels), "channel": channel_count, "grid": grid_count,
        "grid_shape": (columns, grid_rows, pitch_x, pitch_y), "moved": moved,
        "gap": len(centres) - channel_count - grid_count, "band_bottom": band_bottom,
        "worst": (nearest[worst], registers[worst][0]),
    }


# release 1.3 sign-off

def read_hold(paths):
    endpoints = {}
    for path in paths:
        worst = None
        least = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            fields = line.split("\t")
            if fields[0] == "worst" and fields[1:2] == ["min"]:
                try:
                    worst = float(fields[2])
                except (IndexError, ValueError):
                    fail(f"unparsed line {number} of {path}: {line}")
            if fields[0] != "slack" or fields[1:2] != ["min"]:
                continue
            try:
                if len(fields) != 7 or fields[2] not in ("hold", "output hold"):
                    raise ValueError
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"unparsed line {number} of {path}: {line}")
            endpoint = fields[5]
            least = slack if least is None else min(least, slack)
            if endpoint not in endpoints or slack < endpoints[endpoint][0]:
                endpoints[endpoint] = (slack, fields[6])
        if least is None:
            fail(f"no hold slack in {path}")
        if worst is None:
            fail(f"no worst hold line in {path}")
        if abs(worst * 1000.0 - least) > 0.001:
            fail(f"worst hold {worst * 1000.0:.3f} ps of {path} is not its least endpoint slack {least:.3f} ps")
    return endpoints


def read_power(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"unparsed power report {path}: header {lines[0] if lines else 'missing'}")
    instances = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            instances.append((fields[0], fields[1], *map(float, fields[2:6])))
        except (IndexError, ValueError):
            fail(f"unparsed line {number} of {path}: {line}")
    return instances


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        try:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
        except (AttributeError, ValueError):
            fail(f"unparsed line {number} of {path}: {line}")
    if not activity:
        fail(f"no activity in {path}")
    return activity


def read_report(path):
    try:
        figures = json.loads(read_text(path))["figures"]
        return {name: float(figures[name]) for name in ("power_mw", "standard_cell_power_mw", "hold_slack_ns",
                                                         "cell_area_um2", "core_area_um2", "placed_cells")}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"unparsed sign-off report {path}: {error}")


def pin_key(endpoint):
    return endpoint[::-1].replace("/", ".", 1)[::-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func-timing", required=True)
    parser.add_argument("--shift-timing", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--slow-lib", action="append", required=True)
    parser.add_argument("--fast-lib", action="append", required=True)
    args = parser.parse_args()

    report = read_report(args.report)
    cell_sizes = read_lef_sizes([args.cell_lef])
    macro_sizes = read_lef_sizes(args.macro_lef)
    spare_cells = [cell + FLAVOUR for _, cell, _ in SPARES]
    missing = [cell for cell in spare_cells + [f"INVx1{FLAVOUR}"] if cell not in cell_sizes]
    if missing:
        fail(f"no size for {', '.join(missing)} in {args.cell_lef}")

    # clusters
    core, registers, macros = read_layout(args.layout, cell_sizes, macro_sizes)
    plan = plan_clusters(core, registers, macros)
    clusters = len(plan["centres"])
    columns, grid_rows, pitch_x, pitch_y = plan["grid_shape"]
    print(f"layout: core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f} um, "
          f"{len(registers)} registers, {len(macros)} macros, window band from y {plan['band_bottom']:.3f} um")
    print(f"clusters: {clusters} ({plan['grid']} on a {columns} x {grid_rows} grid of {pitch_x:.1f} x {pitch_y:.1f} um "
          f"with {plan['moved']} moved off a macro, {plan['channel']} in {plan['channels']} pin channels, "
          f"{plan['gap']} added for gaps)")
    print(f"clusters: farthest register {plan['worst'][0]:.1f} um from a centre ({plan['worst'][1]})")
    names = {}
    for x, y, _ in plan["centres"]:
        names.setdefault(f"spare_{math.floor(y / NAME_UM)}_{math.floor(x / NAME_UM)}", []).append((x, y))
    shared = {name: places for name, places in names.items() if len(places) > 1}
    print(f"clusters: {len(names)} names, {len(shared)} shared"
          + "".join(f"; {name} at " + ", ".join(f"({x:.1f}, {y:.1f})" for x, y in places)
                    for name, places in sorted(shared.items())))

    # spare cells
    slow, volts = read_cells(args.slow_lib, spare_cells)
    states = {
        "icg": {"CLK": 0.5, "ENA": 0.0, "SE": 0.0, "GCLK": 0.0},
        "flop": {"CLK": 0.0, "D": 0.0, "SE": 0.0, "SI": 0.5, "QN": 0.5},
    }
    per_cluster_area = 0.0
    per_cluster_leakage = 0.0
    print("kind   cell                    count  area um2  leakage nW")
    for kind, cell, count in SPARES:
        name = cell + FLAVOUR
        width, height = cell_sizes[name]
        inputs = states.get(kind) or {pin.args[0]: 0.0 for pin in slow[name].find("pin")
                                      if pin.attr("direction") == "input"}
        leakage = leakage_pw(slow[name], pin_states(slow[name], inputs)) / 1000.0
        per_cluster_area += count * width * height
        per_cluster_leakage += count * leakage
        print(f"{kind:6} {name:23} {count:5}  {width * height:8.5f}  {leakage:10.3f}")
    cells = clusters * sum(count for _, _, count in SPARES)
    area = clusters * per_cluster_area

    activity = read_activity(args.activity)
    if "clk" not in activity:
        fail(f"no activity of clk in {args.activity}")
    clock_density = activity["clk"]
    icg = slow[f"ICGx1{FLAVOUR}"]
    energy = input_energy_fj(icg, "CLK", CLOCK_SLEW_PS, pin_states(icg, states["icg"]))
    capacitance = pin_capacitance(icg, "CLK")
    internal_uw = energy * 1e-15 * clock_density / 2 * 1e6
    switching_uw = 0.5 * capacitance * 1e-15 * volts ** 2 * clock_density * 1e6
    spare_mw = clusters * (per_cluster_leakage * 1e-3 + internal_uw + switching_uw + TREE_SHARE_UW) / 1000.0
    print(f"spares: {cells} cells, {area:.1f} um2 ({100 * area / report['cell_area_um2']:.2f}% of the cell area, "
          f"{100 * cells / report['placed_cells']:.2f}% of the placed cells, "
          f"{100 * area / report['core_area_um2']:.2f}% of the core)")
    print(f"spares: clock {clock_density / 2e9:.4f} GHz, gate clock pin {energy:.4f} fJ a cycle and {capacitance:.4f} fF "
          f"at {volts} V: internal {internal_uw:.3f} uW, pin charge {switching_uw:.3f} uW, "
          f"tree share {TREE_SHARE_UW:.3f} uW a cluster")
    print(f"spares: leakage {per_cluster_leakage:.1f} nW a cluster, {spare_mw:.4f} mW in all")

    # hold
    endpoints = read_hold([args.func_timing, args.shift_timing])
    fast, _ = read_cells(args.fast_lib, [cell + FLAVOUR for cell in HOLD_CELLS])
    delays = {cell: buffer_delay_ps(fast[cell + FLAVOUR], HOLD_SLEW_PS, HOLD_LOAD_FF) for cell in HOLD_CELLS}
    print("hold: FF delay at %.0f ps and %.1f fF: " % (HOLD_SLEW_PS, HOLD_LOAD_FF)
          + ", ".join(f"{cell} {delay:.1f} ps" for cell, delay in delays.items()))
    threshold = TARGET_PS + READING_MARGIN_PS
    least = min(endpoints.items(), key=lambda item: item[1][0])
    print(f"hold: {len(endpoints)} endpoints in func and shift, least {least[1][0]:+.1f} ps at {least[0]}")
    limits = (TARGET_PS, threshold, 12.0, 16.0)
    print("hold: endpoints under " + ", ".join(f"{limit:.1f}" for limit in limits) + " ps: "
          + ", ".join(str(sum(1 for slack, _ in endpoints.values() if slack < limit)) for limit in limits))
    short = {name: slack for name, (slack, _) in endpoints.items() if slack < threshold}
    added = {name: math.ceil((threshold - slack) / delays["HB1xp67"]) for name, slack in short.items()}
    buffers = sum(added.values())
    scan_inputs = sum(1 for name in short if name.endswith("/SI"))

    instances = read_power(args.power)
    flavours = {}
    for row in instances:
        match = re.match(r"(?!FILLER|DECAP|TAPCELL)\w+_ASAP7_75t_(R|L|SL)$", row[1])
        if match:
            flavours[match.group(1)] = flavours.get(match.group(1), 0) + 1
    logic = sum(flavours.values())
    if not logic:
        fail(f"no kit cells in {args.power}")
    print(f"cells: {logic} logic cells placed, "
          + ", ".join(f"{100 * flavours.get(flavour, 0) / logic:.1f}% {flavour}" for flavour in ("R", "L", "SL")))
    hold_instances = [row for row in instances if re.match(r"HB\dxp67_", row[1])]
    if not hold_instances:
        fail(f"no hold buffers in {args.power}")
    mean_uw = sum(row[5] for row in hold_instances) / len(hold_instances) * 1e6
    leak_uw = sum(row[4] for row in hold_instances) / len(hold_instances) * 1e6
    densities = []
    for row in hold_instances:
        if f"{row[0]}.A" not in activity:
            fail(f"no activity of {row[0]}.A in {args.activity}")
        densities.append(activity[f"{row[0]}.A"])
    per_transition_fj = sum(row[5] - row[4] for row in hold_instances) / sum(densities) * 1e15
    by_activity_uw = 0.0
    for name, count in added.items():
        key = pin_key(name)
        if key not in activity:
            fail(f"no activity of {key} in {args.activity}")
        by_activity_uw += count * (leak_uw + per_transition_fj * 1e-15 * activity[key] * 1e6)
    hold_area = buffers * cell_sizes[f"HB1xp67{FLAVOUR}"][0] * cell_sizes[f"HB1xp67{FLAVOUR}"][1]
    print(f"hold: {len(short)} endpoints under {threshold:.1f} ps ({scan_inputs} scan inputs), "
          f"{buffers} HB1xp67 added, {hold_area:.1f} um2")
    print(f"hold: existing {len(hold_instances)} hold buffers, {len(hold_instances) * mean_uw / 1000:.4f} mW, "
          f"{mean_uw * 1000:.2f} nW each on average "
          f"({leak_uw * 1000:.3f} nW leakage, {per_transition_fj:.3f} fJ a transition of the input)")
    hold_mean_mw = buffers * mean_uw / 1000.0
    hold_activity_mw = by_activity_uw / 1000.0
    hold_mw = max(hold_mean_mw, hold_activity_mw)
    print(f"hold: added buffers {hold_mean_mw:.4f} mW at the mean, {hold_activity_mw:.4f} mW by the activity "
          f"of their endpoints")

    # against the goals
    added_mw = spare_mw + hold_mw
    estimate = {"power_mw": report["power_mw"] + added_mw,
                "standard_cell_power_mw": report["standard_cell_power_mw"] + added_mw}
    over = []
    for figure, value in estimate.items():
        print(f"estimate: {figure} {report[figure]:.3f} + {added_mw:.3f} = {value:.3f} mW, goal {GOALS[figure]} mW, "
              f"{GOALS[figure] - value:.3f} mW to spare")
        if value > GOALS[figure]:
            over.append(figure)
    if over:
        print(f"HOLD-ESTIMATE FAIL: {', '.join(over)} over the goal")
        sys.exit(1)
    print("HOLD-ESTIMATE PASS")


if __name__ == "__main__":
    main()
