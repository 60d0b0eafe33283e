#!/usr/bin/env python3
# usage: scripts/boundary_table.py LIMITS SS.lib TT.lib FF.lib [--shift SS.lib TT.lib FF.lib]
# Prints the boundary timing of the block's Liberty views as a list-table.

import argparse
import bisect
import fnmatch
import re
import sys
import tomllib

TRANSITION = 20.0
MODE = "func"
# ports that only the shift views time, since the functional ones hold them constant
SHIFT_PORTS = ("scan_en",)
CONSTRAINTS = {"rise_constraint", "fall_constraint"}
DELAYS = {"cell_rise", "cell_fall"}

token_pattern = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, name):
    tokens = []
    position = 0
    while position < len(text):
        match = token_pattern.match(text, position)
        if not match:
            sys.exit(f"{name}: cannot read the text at offset {position}")
        token = match.group()
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token[1:-1] if token.startswith('"') else token)
    return tokens


def parse(tokens, name):
    root = Group("file", [])
    stack = [root]
    index = 0

    def expect(token):
        nonlocal index
        if index >= len(tokens) or tokens[index] != token:
            found = tokens[index] if index < len(tokens) else "the end of the file"
            sys.exit(f"{name}: expected '{token}' at token {index}, found '{found}'")
        index += 1

    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                sys.exit(f"{name}: unbalanced '}}' at token {index}")
            stack.pop()
            index += 1
            continue
        index += 1
        if index < len(tokens) and tokens[index] == ":":
            index += 1
            value = tokens[index]
            index += 1
            expect(";")
            stack[-1].attributes[token] = value
        elif index < len(tokens) and tokens[index] == "(":
            index += 1
            args = []
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index])
                index += 1
            expect(")")
            if index < len(tokens) and tokens[index] == "{":
                index += 1
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                stack[-1].attributes[token] = args
        else:
            sys.exit(f"{name}: unexpected '{token}' at token {index - 1}")
    if len(stack) != 1:
        sys.exit(f"{name}: {len(stack) - 1} groups left open")
    return root


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


class Library:
    def __init__(self, path):
        self.path = path
        with open(path) as file:
            files = parse(tokenize(file.read(), path), path).find("library")
        if len(files) != 1:
            sys.exit(f"{path}: {len(files)} library groups")
        self.library = files[0]
        units = (self.library.attributes.get("time_unit"), self.library.attributes.get("capacitive_load_unit"))
        if units != ("1ps", ["1", "fF"]):
            sys.exit(f"{path}: units {units}, not ps and fF")
        self.templates = {group.args[0]: group for group in self.library.find("lu_table_template")}
        cells = [cell for cell in self.library.find("cell") if cell.args == ["colobus_me"]]
        if len(cells) != 1:
            sys.exit(f"{path}: no cell colobus_me")
        self.pins = {}
        for pin in cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]:
            self.pins[pin.args[0]] = pin

    def value(self, table, point):
        if table.args == ["scalar"]:
            return numbers(table.attributes["values"][0])[0]
        template = self.templates.get(table.args[0])
        if template is None:
            sys.exit(f"{self.path}: no template {table.args[0]}")
        axes = []
        for number in ("1", "2"):
            variable = template.attributes.get(f"variable_{number}")
            if variable is None:
                break
            if variable not in point:
                sys.exit(f"{self.path}: table variable {variable} has no operating point")
            index = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
            axes.append((numbers(index[0]), point[variable]))
        rows = [numbers(row) for row in table.attributes["values"]]
        if len(axes) == 1:
            return interpolate(axes[0][0], rows[0], axes[0][1])
        column = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
        return interpolate(axes[0][0], column, axes[0][1])

    def arcs(self, pin, kinds, tables, point):
        found = []
        for timing in self.pins[pin].find("timing"):
            if timing.attributes.get("timing_type") in kinds:
                found += [self.value(table, point) for table in timing.groups if table.kind in tables]
        return found


def port_groups(limits, ports, mode=MODE):
    entries = [entry for entry in limits["timing"]["port"] if mode in entry.get("modes", [mode])]
    groups = {}
    for port in ports:
        for entry in entries:
            if fnmatch.fnmatchcase(port, entry["name"]):
                groups.setdefault(entry["name"], []).append(port)
                break
    return [(entry, groups[entry["name"]]) for entry in entries if entry["name"] in groups]


def label(entry, ports, mode=MODE):
    if entry["name"] != "*":
        text = f"``{entry['name']}``"
    else:
        names = sorted({re.sub(r"\[\d+\]$", "", port) for port in ports})
        text = ", ".join(f"``{name}``" for name in names)
    return text if mode == MODE else f"{text} in {mode}"


def operating_point(limits, mode=MODE):
    load = min(entry["load_ff"] for entry in limits["timing"]["port"] if mode in entry.get("modes", [mode]))
    return {
        "related_pin_transition": TRANSITION,
        "constrained_pin_transition": TRANSITION,
        "input_net_transition": TRANSITION,
        "total_output_net_capacitance": load,
    }


# With only, the rows cover those ports alone and leave out the clock's.
def boundary_rows(limits, limits_path, libraries, mode=MODE, only=None):
    point = operating_point(limits, mode)
    names = sorted(libraries[0].pins)
    for library in libraries[1:]:
        if sorted(library.pins) != names:
            sys.exit(f"{library.path}: pins differ from {libraries[0].path}")
    directions = {name: libraries[0].pins[name].attributes.get("direction") for name in names}
    clocks = [name for name in names if libraries[0].pins[name].attributes.get("clock") == "true"]
    if len(clocks) != 1:
        sys.exit(f"{libraries[0].path}: {len(clocks)} clock pins")
    clock = clocks[0]
    signals = [name for name in names if name != clock]

    clock_entry = next(entry for entry in limits["timing"]["clock"] if mode in entry.get("modes", [mode]))
    period = 1000 * clock_entry["period_ns"]
    hold_uncertainty, setup_uncertainty = (1000 * value for value in clock_entry["uncertainty_ns"])

    rows = []
    insertion = []
    for library in libraries:
        early = library.arcs(clock, {"min_clock_tree_path"}, {"cell_rise", "cell_fall"}, point)
        late = library.arcs(clock, {"max_clock_tree_path"}, {"cell_rise", "cell_fall"}, point)
        if not early or not late:
            sys.exit(f"{library.path}: no clock tree path on {clock}")
        insertion.append((min(early), max(late)))
    if only is None:
        rows.append((f"``{clock}``", "insertion delay", "", insertion))
    else:
        missing = [port for port in only if port not in signals]
        if missing:
            sys.exit(f"{libraries[0].path}: no pin {', '.join(missing)}")
        signals = [port for port in signals if port in only]

    # The window is where the partner's registers may be clocked, after the
    # clock edge at the block's pin, for every port of the group to meet its
    # budget. The budgets assume the port registers' own mean arrival there.
    for entry, ports in port_groups(limits, signals, mode):
        if only is not None:
            without = [port for library in libraries for port in ports if not library.pins[port].find("timing")]
            if without:
                sys.exit(f"{limits_path}: {', '.join(sorted(set(without)))} without timing arcs in mode {mode}")
        ports = [port for port in ports if libraries[0].pins[port].find("timing")]
        if not ports:
            continue
        inputs = [port for port in ports if directions[port] == "input"]
        outputs = [port for port in ports if directions[port] == "output"]
        setup_budget = 1000 * entry["input_ns"][1]
        output_budget = 1000 * entry["output_ns"][1]
        if entry["input_ns"][0] or entry["output_ns"][0]:
            sys.exit(f"{limits_path}: {entry['name']} has a minimum budget, which the window leaves out")
        figures = {"setup": [], "hold": [], "clock to output": [], "partner clock window": []}
        for library in libraries:
            setup = [value for port in inputs for value in library.arcs(port, {"setup_rising"}, CONSTRAINTS, point)]
            hold = [value for port in inputs for value in library.arcs(port, {"hold_rising"}, CONSTRAINTS, point)]
            delay = [value for port in outputs for value in library.arcs(port, {"rising_edge"}, DELAYS, point)]
            earliest = [hold_uncertainty + max(hold)] if hold else []
            latest = [period - setup_uncertainty - setup_budget - max(setup)] if setup else []
            if delay:
                earliest.append(max(delay) + output_budget - period + setup_uncertainty)
                latest.append(min(delay) - hold_uncertainty)
            if inputs and not (setup and hold) or outputs and not delay:
                sys.exit(f"{library.path}: {entry['name']} lacks timing arcs")
            if setup:
                figures["setup"].append(max(setup))
                figures["hold"].append(max(hold))
            if delay:
                figures["clock to output"].append((min(delay), max(delay)))
            figures["partner clock window"].append((max(earliest), min(latest)))
        budgets = {"setup": f"{setup_budget:g}", "hold": "0",
                   "clock to output": f"{output_budget:g}", "partner clock window": ""}
        for figure, values in figures.items():
            if values:
                rows.append((label(entry, ports, mode), figure, budgets[figure], values))
    if only is not None and not rows:
        sys.exit(f"{limits_path}: no budget in mode {mode} for {', '.join(only)}")
    return rows


def cell_text(value):
    if isinstance(value, tuple):
        return f"{value[0]:.1f} to {value[1]:.1f}"
    return f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("limits")
    parser.add_argument("views", nargs=3, help="the functional views at SS, TT and FF")
    parser.add_argument("--shift", nargs=3, help="the shift views at SS, TT and FF")
    args = parser.parse_args()
    with open(args.limits, "rb") as file:
        limits = tomllib.load(file)
    rows = boundary_rows(limits, args.limits, [Library(path) for path in args.views])
    if args.shift:
        rows += boundary_rows(limits, args.limits, [Library(path) for path in args.shift], "shift", SHIFT_PORTS)

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ("Ports", "Figure", "Budget (ps)", ["SS (ps)", "TT (ps)", "FF (ps)"])
    for cells in [header] + [(ports, figure, budget, [cell_text(value) for value in values])
                             for ports, figure, budget, values in rows]:
        ports, figure, budget, values = cells
        print(f"   * - {ports}")
        for cell in [figure, budget] + values:
            print(f"     - {cell}" if cell else "     -")


if __name__ == "__main__":
    main()
