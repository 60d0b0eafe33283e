#!/usr/bin/env python3
# usage: scripts/boundary_compare.py --limits LIMITS --views BEFORE AFTER --signoff BEFORE AFTER --out FOLDER

import argparse
import json
import math
import os
import re
import sys
import tomllib

import boundary_table as table

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
HOLD_CORNER = "FF"
MARGIN_PS = 6.0
PARTS = ("views", "clocks", "port-hold")
ROW_KINDS = {"call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port", "reference",
             "register", "sdc", "sink", "slack", "width", "worst"}
CHECKS = {"setup", "hold", "output setup", "output hold"}


def fail(message):
    sys.exit(f"boundary_compare: {message}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: not a number: {text}")
    if not math.isfinite(value):
        fail(f"{where}: not a finite number: {text}")
    return value


def signed(value):
    return f"{round(value, 1) + 0.0:+.1f}"


def func_groups(limits):
    return [entry["name"] for entry in limits["timing"]["port"] if table.MODE in entry.get("modes", [table.MODE])]


def check_groups(limits, ports, where):
    found = {entry["name"] for entry, members in table.port_groups(limits, ports) if members}
    for name in func_groups(limits):
        if name not in found:
            fail(f"{where}: port group {name} has no ports")


# liberty views

def read_views(folder, design, limits, limits_path):
    paths = []
    for corner in CORNERS:
        path = os.path.join(folder, f"{design}_{corner}.lib")
        if not os.path.isfile(path):
            fail(f"{path}: no view at corner {corner}")
        paths.append(path)
    libraries = [table.Library(path) for path in paths]
    for library in libraries:
        clocks = [name for name, pin in library.pins.items() if pin.attributes.get("clock") == "true"]
        check_groups(limits, sorted(name for name in library.pins if name not in clocks), library.path)
    rows = table.boundary_rows(limits, limits_path, libraries)
    timed = {row[0] for row in rows if row[1] != "insertion delay"}
    if len(timed) != len(func_groups(limits)):
        fail(f"{folder}: {len(timed)} port groups with timed ports, the limits have {len(func_groups(limits))}")
    return {(ports, figure): (budget, [rounded(value) for value in values]) for ports, figure, budget, values in rows}


def rounded(value):
    if isinstance(value, tuple):
        return tuple(round(end, 1) for end in value)
    return round(value, 1)


def difference(before, after):
    if isinstance(before, tuple):
        return tuple(a - b for a, b in zip(after, before))
    return after - before


def change_text(change):
    if isinstance(change, tuple):
        return f"{signed(change[0])} to {signed(change[1])}"
    return signed(change)


def compare_views(before, after, names):
    if list(before) != list(after):
        only = [key for key in before if key not in after] + [key for key in after if key not in before]
        fail(f"views: rows differ between the layouts: {', '.join(f'{ports} {figure}' for ports, figure in only)}")
    rows = []
    largest = None
    for key, (budget, values) in before.items():
        for corner, old, new in zip(CORNERS, values, after[key][1]):
            change = difference(old, new)
            rows.append([key[0], key[1], corner, budget, table.cell_text(old), table.cell_text(new), change_text(change)])
            size = max(abs(end) for end in change) if isinstance(change, tuple) else abs(change)
            if largest is None or size > largest[0]:
                largest = (size, key, corner, old, new, change)
    size, key, corner, old, new, change = largest
    summary = (f"largest change of the view figures: {change_text(change)} ps "
               f"({key[0]} {key[1]} at {corner}, {table.cell_text(old)} in {names[0]}, {table.cell_text(new)} in {names[1]})")
    header = ["Ports", "Figure", "Corner", "Budget (ps)", f"{names[0]} (ps)", f"{names[1]} (ps)", "Change (ps)"]
    return header, rows, summary


# clock figures of the sign-off report

def read_clocks(folder, limits):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"{path}: no report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        fail(f"{path}: cannot read the report: {error}")
    clocks = report.get("checks", {}).get("clocks") if isinstance(report, dict) else None
    if not isinstance(clocks, dict):
        fail(f"{path}: no check clocks")
    figures = clocks.get("figures", {})
    items = {item.get("name"): item.get("text", "") for item in clocks.get("items", []) if isinstance(item, dict)}
    clock = next(entry["name"] for entry in limits["timing"]["clock"] if table.MODE in entry.get("modes", [table.MODE]))
    result = {}
    for mode in MODES:
        for corner in CORNERS:
            key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
            figure = figures.get(key)
            if not isinstance(figure, dict) or not isinstance(figure.get("value"), (int, float)):
                fail(f"{path}: no figure {key}")
            name = f"port_skew/{mode}/{corner}/{clock}"
            if name not in items:
                fail(f"{path}: no item {name}")
            match = re.match(r"(\S+) ns \(at most \S+\), (\S+) at \S+, mean \S+;", items[name])
            if not match:
                fail(f"{path}: unparsed item {name}: {items[name]}")
            result[mode, corner] = (1000 * figure["value"], 1000 * number(match.group(1), f"{path}: {name}"),
                                    match.group(2), items[name])
    latency = figures.get("clock_latency_ns")
    if not isinstance(latency, dict) or not isinstance(latency.get("value"), (int, float)):
        fail(f"{path}: no figure clock_latency_ns")
    return result, 1000 * latency["value"]


def compare_clocks(before, after, names):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            old, new = before[0][mode, corner], after[0][mode, corner]
            rows.append([mode, corner, f"{old[0]:.1f}", f"{new[0]:.1f}", signed(round(new[0], 1) - round(old[0], 1)),
                         f"{old[1]:.1f}", f"{new[1]:.1f}", signed(round(new[1], 1) - round(old[1], 1))])
    header = ["Mode", "Corner", f"Mean arrival, {names[0]} (ps)", f"Mean arrival, {names[1]} (ps)", "Change (ps)",
              f"Port skew, {names[0]} (ps)", f"Port skew, {names[1]} (ps)", "Change (ps)"]
    lines = [f"clock latency: {before[1]:.1f} ps in {names[0]}, {after[1]:.1f} ps in {names[1]}"]
    for side, name in ((before, names[0]), (after, names[1])):
        for mode in MODES:
            for corner in CORNERS:
                lines.append(f"port skew {mode} {corner}, {name}: {side[0][mode, corner][3]}")
    return header, rows, lines


def check_windows(views, clocks, name):
    misses = []
    for (ports, figure), (budget, values) in views.items():
        if figure != "partner clock window":
            continue
        for corner, (low, high) in zip(CORNERS, values):
            arrival = clocks[0][table.MODE, corner][0]
            if not low <= round(arrival, 1) <= high:
                misses.append(f"{ports} at {corner} ({arrival:.1f} outside {low:.1f} to {high:.1f})")
    verdict = "inside every partner clock window" if not misses else "outside " + "; ".join(misses)
    return f"mean arrival in {name}: {verdict}"


# hold at the ports from the sign-off rows

def read_hold(folder, mode, limits):
    path = os.path.join(folder, "timing", mode, HOLD_CORNER, "sta.tsv")
    if not os.path.isfile(path):
        fail(f"{path}: no sign-off rows for {mode} at {HOLD_CORNER}")
    directions = {}
    clock_ports = set()
    starts = {}
    ends = {}
    counts = dict.fromkeys(CHECKS, 0)
    worst = None
    lowest = math.inf
    last = None
    with open(path) as file:
        for index, line in enumerate(file, 1):
            where = f"{path}:{index}"
            line = line.rstrip("\n")
            last = line
            fields = line.split("\t")
            kind = fields[0]
            if kind not in ROW_KINDS:
                fail(f"{where}: unparsed line: {line[:80]}")
            if kind == "port":
                if len(fields) not in (6, 7) or fields[2] not in ("input", "output", "inout"):
                    fail(f"{where}: unparsed port row: {line}")
                directions[fields[1]] = fields[2]
            elif kind == "clock":
                if len(fields) != 5:
                    fail(f"{where}: unparsed clock row: {line}")
                clock_ports.update(fields[4].split())
            elif kind == "worst" and fields[1:2] == ["min"]:
                if len(fields) != 3:
                    fail(f"{where}: unparsed worst row: {line}")
                worst = 1000 * number(fields[2], where)
            elif kind == "slack":
                if len(fields) != 7 or fields[1] not in ("min", "max") or fields[2] not in CHECKS:
                    fail(f"{where}: unparsed slack row: {line}")
                counts[fields[2]] += 1
                if fields[1] != "min":
                    continue
                value = 1000 * number(fields[4], where)
                lowest = min(lowest, value)
                if fields[2] == "hold":
                    starts[fields[6]] = min(starts.get(fields[6], math.inf), value)
                elif fields[2] == "output hold":
                    ends[fields[5]] = min(ends.get(fields[5], math.inf), value)
                else:
                    fail(f"{where}: {fields[2]} row of min delay: {line}")
    if last != "end":
        fail(f"{path}: rows cut short, no end row")
    if not directions:
        fail(f"{path}: no port rows")
    if not clock_ports:
        fail(f"{path}: no clock row")
    for check in ("hold", "output hold"):
        if not counts[check]:
            fail(f"{path}: no 'slack min {check}' rows")
    if worst is None:
        fail(f"{path}: no 'worst min' row")
    if not math.isclose(worst, lowest, abs_tol=1e-6):
        fail(f"{path}: worst min row {worst:.3f} ps differs from the least slack row {lowest:.3f} ps")
    ports = sorted(name for name in directions if name not in clock_ports)
    check_groups(limits, ports, path)
    hold = {}
    for port in ports:
        source = ends if directions[port] == "output" else starts
        if port in source:
            hold[port] = source[port]
    return {port: directions[port] for port in ports}, hold


def compare_hold(before, after, limits, names):
    if before[0] != after[0]:
        only = sorted(set(before[0]) ^ set(after[0]))
        fail(f"sign-off: ports differ between the layouts: {', '.join(only[:10])}")
    ports = list(before[0])
    groups = table.port_groups(limits, ports)
    group_of = {port: entry["name"] for entry, members in groups for port in members}
    summary = []
    ports_rows = []
    lines = []
    for mode in MODES:
        for entry, members in groups:
            cells = [table.label(entry, members), mode]
            least = []
            for side, name in ((before, names[0]), (after, names[1])):
                timed = [(side[1][mode][port], port) for port in members if port in side[1][mode]]
                if not timed:
                    fail(f"port group {entry['name']}: no port starts or ends a hold row in {mode} ({name})")
                value, port = min(timed)
                least.append(value)
                cells.append(f"{value:+.1f} (``{port}``)")
            cells.append(signed(round(least[1], 1) - round(least[0], 1)))
            summary.append(cells)
        for port in ports:
            values = [side[1][mode].get(port) for side in (before, after)]
            change = signed(round(values[1], 1) - round(values[0], 1)) if None not in values else "-"
            ports_rows.append([port, before[0][port], group_of[port], mode]
                              + ["-" if value is None else f"{value:.1f}" for value in values] + [change])
    for side, name in ((before, names[0]), (after, names[1])):
        for mode in MODES:
            under = sorted((value, port) for port, value in side[1][mode].items() if value < MARGIN_PS)
            listed = ", ".join(f"{port} {value:+.1f}" for value, port in under) or "none"
            lines.append(f"ports under +{MARGIN_PS:.1f} ps of hold at {HOLD_CORNER} in {mode}, {name} ({len(under)}): {listed}")
    for side, name in ((before, names[0]), (after, names[1])):
        for mode in MODES:
            untimed = [port for port in ports if port not in side[1][mode]]
            lines.append(f"ports with no hold row in {mode}, {name}: {', '.join(untimed) or 'none'}")
    header = ["Ports", "Mode", f"Least hold, {names[0]} (ps)", f"Least hold, {names[1]} (ps)", "Change (ps)"]
    return header, summary, lines, ports_rows


def list_table(title, header, rows):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True)
    parser.add_argument("--design", default="colobus_me")
    parser.add_argument("--views", nargs=2, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--signoff", nargs=2, metavar=("BEFORE", "AFTER"), required=True)
    parser.add_argument("--names", nargs=2, metavar=("BEFORE", "AFTER"), default=["before", "after"])
    parser.add_argument("--parts", default=",".join(PARTS))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    parts = arguments.parts.split(",")
    if not parts or any(part not in PARTS for part in parts):
        fail(f"parts {arguments.parts}: each must be one of {', '.join(PARTS)}")
    if "views" in parts and not arguments.views:
        fail("no view folders given")
    for folder in (arguments.views if "views" in parts else []) + arguments.signoff:
        if not folder or not os.path.isdir(folder):
            fail(f"no folder '{folder}'")
    with open(arguments.limits, "rb") as file:
        limits = tomllib.load(file)
    names = arguments.names

    sections = []
    lines = []
    views = None
    if "views" in parts:
        views = [read_views(folder, arguments.design, limits, arguments.limits) for folder in arguments.views]
        header, rows, summary = compare_views(*views, names)
        sections.append(list_table("Boundary figures of the Liberty views", header, rows))
        lines.append(summary)

    if "clocks" in parts:
        clocks = [read_clocks(folder, limits) for folder in arguments.signoff]
        header, rows, clock_lines = compare_clocks(*clocks, names)
        sections.append(list_table("Clock arrival at the port registers", header, rows))
        lines += clock_lines
        if views:
            lines += [check_windows(view, clock, name) for view, clock, name in zip(views, clocks, names)]

    ports_rows = []
    if "port-hold" in parts:
        hold = []
        for folder in arguments.signoff:
            modes = {mode: read_hold(folder, mode, limits) for mode in MODES}
            directions = modes[MODES[0]][0]
            for mode in MODES[1:]:
                if modes[mode][0] != directions:
                    fail(f"{folder}: ports differ between {MODES[0]} and {mode}")
            hold.append((directions, {mode: modes[mode][1] for mode in MODES}))
        header, rows, hold_lines, ports_rows = compare_hold(*hold, limits, names)
        sections.append(list_table(f"Least hold at the ports at {HOLD_CORNER}", header, rows))
        lines += [f"least hold {row[1]}, {row[0]}: {row[2]} in {names[0]}, {row[3]} in {names[1]}".replace("``", "")
                  for row in rows]
        lines += hold_lines

    left_out = [part for part in PARTS if part not in parts]
    if left_out:
        lines.append(f"partial comparison, left out: {', '.join(left_out)}")
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "boundary_compare.rst"), "w") as file:
        file.write("\n".join(sections) + "\n" + "\n".join(f"| {line}" for line in lines) + "\n")
    if ports_rows:
        with open(os.path.join(arguments.out, "port_hold.tsv"), "w") as file:
            file.write(f"port\tdirection\tgroup\tmode\t{names[0]} ps\t{names[1]} ps\tchange ps\n")
            file.writelines("\t".join(row) + "\n" for row in ports_rows)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
