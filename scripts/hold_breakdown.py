#!/usr/bin/env python3
"""Hold cells and setup slack of a final layout, from the sessions of scripts/hold_breakdown.tcl."""
import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

# Every endpoint keeps this much hold at the fast corner, after the uncertainty.
MARGIN_PS = 6.0
SIGNOFF_MODES = ("func", "shift")
HOLD_VIEWS = ("fast_func", "fast_shift")
VIEWS = ("fast_func", "fast_shift", "fast_flow", "slow_func")
SECTIONS = {
    "fast_func": ("cells", "endpoints", "gates"),
    "fast_shift": ("cells", "endpoints", "gates"),
    "fast_flow": ("cells", "endpoints", "gates"),
    "slow_func": ("cells", "endpoints", "gates", "setup", "clock", "power"),
}
FIELDS = {"cell": 14, "endpoint": 6, "gate": 8, "path": 15, "clock": 3}
# endpoints this close to the margin at sign-off set the repair margin
NEAR_PS = 20.0
SKEW_EDGES = (-10, 0, 10, 20, 30)
SLACK_EDGES = (6, 10, 20, 30, 50)
KINDS = (
    "scan input from the previous flop",
    "scan input from a port (chain head)",
    "port register",
    "SRAM pin",
    "other data input",
    "output port",
)
NUMBER_GAP = 2
PREFIXES = ("hold", "input", "output", "rebuffer", "load_slew")
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


class Broken(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Broken(f"{where}: not a number: {text}")
    if math.isnan(value):
        raise Broken(f"{where}: not a number: {text}")
    return value


def slack_value(text, where):
    return math.inf if text == "INF" else number(text, where)


def read_lines(path):
    if not os.path.isfile(path):
        raise Broken(f"missing report {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def read_session(folder, view):
    path = os.path.join(folder, f"{view}.txt")
    lines = read_lines(path)
    corner, mode = view.split("_")
    if not lines or not lines[0].startswith("view "):
        raise Broken(f"{path}:1: no view line")
    header = lines[0].split()
    if len(header) != 5 or header[1] != mode or header[2] != corner:
        raise Broken(f"{path}:1: view line does not name {mode} at {corner}: {lines[0]}")
    report = {"database": header[3], "parasitics": header[4], "sections": {}}
    section = None
    ended = False
    for index, line in enumerate(lines[1:], 2):
        where = f"{path}:{index}"
        if ended:
            raise Broken(f"{where}: line after the end of the report: {line}")
        if line == "end report":
            if section is not None:
                raise Broken(f"{where}: section {section} not closed")
            ended = True
            continue
        if line.startswith("section "):
            if section is not None:
                raise Broken(f"{where}: section {section} not closed")
            words = line.split()
            section = words[1]
            report["sections"][section] = {"count": int(words[2]) if len(words) > 2 else None, "rows": []}
            continue
        if line.startswith("end ") and section is not None and line.split()[1] == section:
            rows = report["sections"][section]
            if rows["count"] is not None and rows["count"] != len(rows["rows"]):
                raise Broken(f"{where}: section {section} has {len(rows['rows'])} rows, its header says {rows['count']}")
            section = None
            continue
        if section is None:
            raise Broken(f"{where}: unparsed line outside a section: {line}")
        if section == "power":
            report["sections"][section]["rows"].append((where, line))
            continue
        fields = line.split("\t") if "\t" in line else line.split()
        kind = fields[0]
        if kind == "cell" and len(fields) == 4 and fields[3] in ("untimed", "offpath"):
            pass
        elif kind not in FIELDS or len(fields) != FIELDS[kind]:
            raise Broken(f"{where}: unparsed line: {line}")
        report["sections"][section]["rows"].append((where, fields))
    if not ended:
        raise Broken(f"{path}: report cut short (no end line)")
    for name in SECTIONS[view]:
        if name not in report["sections"]:
            raise Broken(f"{path}: no section {name}")
    return report


def session_cells(report):
    cells = {}
    for where, fields in report["sections"]["cells"]["rows"]:
        name, master = fields[1], fields[2]
        if not master.startswith("HB"):
            raise Broken(f"{where}: {name} is a {master}, not a hold cell")
        if len(fields) == 4:
            cells[name] = {"master": master, "timed": False}
            continue
        cells[name] = {
            "master": master,
            "timed": True,
            "slack": number(fields[3], where),
            "delay": number(fields[4], where),
            "endpoint": fields[5],
            "end_master": fields[6],
            "start": fields[7],
            "start_master": fields[8],
            "launch": number(fields[9], where),
            "capture": number(fields[10], where),
            "crpr": number(fields[11], where),
            "path_cells": int(number(fields[12], where)),
            "path_delay": number(fields[13], where),
        }
    return cells


def session_endpoints(report):
    endpoints = {}
    for where, fields in report["sections"]["endpoints"]["rows"]:
        _, pin, master, direction, hold, setup = fields
        if direction not in ("input", "output", "bidirect", "internal"):
            raise Broken(f"{where}: unknown direction {direction}")
        endpoints[pin] = {
            "master": master,
            "direction": direction,
            "hold": slack_value(hold, where),
            "setup": slack_value(setup, where),
        }
    return endpoints


def timed_hold_endpoints(endpoints):
    # register, gate and SRAM inputs and output ports with a finite hold slack
    timed = {}
    for pin, row in endpoints.items():
        data_pin = row["direction"] == "input" if row["master"] != "port" else row["direction"] == "output"
        if data_pin and row["hold"] != math.inf:
            timed[pin] = row["hold"]
    return timed


def session_gates(report):
    gates = {}
    for where, fields in report["sections"]["gates"]["rows"]:
        _, name, master, enable, test_enable, test_slack, count, sinks = fields
        sinks = [sink for sink in sinks.split(",") if sink]
        if len(sinks) != int(number(count, where)):
            raise Broken(f"{where}: gate {name} lists {len(sinks)} sinks, counts {count}")
        gates[name] = {"enable": enable, "test_enable": test_enable, "sinks": sinks}
    return gates


def read_stage(folder, stage):
    path = os.path.join(folder, f"stage_{stage}.txt")
    lines = read_lines(path)
    if not lines or lines[0] != f"stage {stage}.odb":
        raise Broken(f"{path}:1: no stage line for {stage}")
    if not lines[-1].startswith("end stage "):
        raise Broken(f"{path}: report cut short (no end line)")
    names = {}
    for index, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != 2:
            raise Broken(f"{path}:{index}: unparsed line: {line}")
        names[fields[0]] = fields[1]
    count = lines[-1].split()[2]
    if int(number(count, f"{path}:{len(lines)}")) != len(names):
        raise Broken(f"{path}: {len(names)} cells, its end line says {count}")
    return names


def read_signoff(folder, mode):
    path = os.path.join(folder, mode, "FF", "sta.tsv")
    lines = read_lines(path)
    hold = {}
    sinks = {}
    counts = Counter()
    for index, line in enumerate(lines, 1):
        where = f"{path}:{index}"
        if line.startswith("sink\t"):
            fields = line.split("\t")
            if len(fields) != 4:
                raise Broken(f"{where}: unparsed sink row: {line}")
            sinks[fields[2]] = number(fields[3], where) * 1000.0
            continue
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or fields[1] not in ("min", "max"):
            raise Broken(f"{where}: unparsed slack row: {line}")
        check = fields[2]
        if check not in ("setup", "hold", "output setup", "output hold"):
            raise Broken(f"{where}: unknown check {check}")
        value = number(fields[4], where) * 1000.0
        counts[check] += 1
        if check in ("hold", "output hold"):
            if fields[1] != "min":
                raise Broken(f"{where}: hold row not of min delay: {line}")
            if fields[5] in hold:
                raise Broken(f"{where}: endpoint {fields[5]} twice")
            hold[fields[5]] = value
    for check in ("hold", "output hold"):
        if not counts[check]:
            raise Broken(f"{path}: no 'slack min {check}' rows")
    if not sinks:
        raise Broken(f"{path}: no sink rows")
    return hold, sinks, counts


def bin_label(value, edges):
    if value < edges[0]:
        return f"< {edges[0]}"
    for low, high in zip(edges, edges[1:]):
        if value < high:
            return f"{low} to {high}"
    return f"> {edges[-1]}"


def bin_labels(edges):
    return [f"< {edges[0]}"] + [f"{low} to {high}" for low, high in zip(edges, edges[1:])] + [f"> {edges[-1]}"]


def percentile(values, share):
    ordered = sorted(values)
    rank = max(1, math.ceil(share * len(ordered)))
    return ordered[rank - 1]


def endpoint_kind(record):
    end_master = record["end_master"]
    start_is_port = record["start_master"] == "port"
    if end_master == "port":
        return "output port"
    if end_master.startswith("fakeram"):
        return "SRAM pin"
    if record["endpoint"].endswith("/SI"):
        return "scan input from a port (chain head)" if start_is_port else "scan input from the previous flop"
    if start_is_port:
        return "port register"
    return "other data input"


def name_prefix(name):
    for prefix in PREFIXES:
        if re.fullmatch(rf"{prefix}\d+", name):
            return prefix
    return "other"


def table(title, header, rows, out):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    out.append(title)
    out.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                         for index, (cell, width) in enumerate(zip(header, widths))))
    for row in rows:
        out.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                             for index, (cell, width) in enumerate(zip(row, widths))))
    out.append("")


def worst_view(record_by_view):
    timed = [(record["slack"], view) for view, record in record_by_view.items() if record["timed"]]
    if not timed:
        return None
    return min(timed)[1]


def needed(record):
    return record["timed"] and record["slack"] - record["delay"] < MARGIN_PS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--stages", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sessions = {view: read_session(args.reports, view) for view in VIEWS}
    databases = {(report["database"], report["parasitics"]) for report in sessions.values()}
    if len(databases) != 1:
        raise Broken(f"the sessions read different layouts: {sorted(databases)}")
    final_stage = next(iter(databases))[0].removesuffix(".odb")
    cells = {view: session_cells(sessions[view]) for view in VIEWS}
    names = sorted(cells["fast_func"])
    for view in VIEWS:
        if sorted(cells[view]) != names:
            raise Broken(f"view {view} lists other hold cells than fast_func")
    endpoints = {view: session_endpoints(sessions[view]) for view in VIEWS}
    gates = session_gates(sessions["fast_flow"])
    stages = {stage: read_stage(args.reports, stage) for stage in args.stages}
    signoff = {}
    signoff_sinks = {}
    signoff_counts = {}
    for mode in SIGNOFF_MODES:
        signoff[mode], signoff_sinks[mode], signoff_counts[mode] = read_signoff(args.signoff, mode)

    out = []
    os.makedirs(args.out, exist_ok=True)

    # hold cells by mode
    classes = {}
    flow_need = {}
    for name in names:
        in_func = needed(cells["fast_func"][name])
        in_shift = needed(cells["fast_shift"][name])
        if not cells["fast_func"][name]["timed"] and not cells["fast_shift"][name]["timed"]:
            classes[name] = "untimed in both modes"
        elif in_func and in_shift:
            classes[name] = "both"
        elif in_func:
            classes[name] = "func"
        elif in_shift:
            classes[name] = "shift"
        else:
            classes[name] = "neither"
        flow = cells["fast_flow"][name]
        flow_need[name] = "untimed" if not flow["timed"] else ("needed" if needed(flow) else "not needed")
    worst = {name: worst_view({view: cells[view][name] for view in HOLD_VIEWS}) for name in names}

    def delay_of(name):
        view = worst[name]
        return cells[view][name]["delay"] if view else 0.0

    mode_order = ("func", "shift", "both", "neither", "untimed in both modes")
    rows = []
    for label in mode_order:
        members = [name for name in names if classes[name] == label]
        rows.append([label, len(members), sum(1 for name in members if flow_need[name] == "needed"),
                     sum(1 for name in members if flow_need[name] == "not needed"),
                     sum(1 for name in members if flow_need[name] == "untimed"),
                     f"{sum(delay_of(name) for name in members):.0f}"])
    rows.append(["all", len(names), sum(1 for name in names if flow_need[name] == "needed"),
                 sum(1 for name in names if flow_need[name] == "not needed"),
                 sum(1 for name in names if flow_need[name] == "untimed"),
                 f"{sum(delay_of(name) for name in names):.0f}"])
    table(f"1. Hold cells by the mode whose path needs them (slack through the cell less its delay under +{MARGIN_PS:g} ps at FF)",
          ["mode", "cells", "flow: needed", "flow: not needed", "flow: untimed", "delay ps"], rows, out)
    for first, second, label in (("fast_func", "fast_shift", "sessions"), ("func", "shift", "sign-off")):
        if label == "sessions":
            left = timed_hold_endpoints(endpoints[first])
            right = timed_hold_endpoints(endpoints[second])
        else:
            left, right = signoff[first], signoff[second]
        apart = [abs(left[pin] - right[pin]) for pin in set(left) & set(right) if abs(left[pin] - right[pin]) > 0.01]
        out.append(f"{label}: {len(apart)} hold endpoints differ between func and shift, "
                   f"by at most {max(apart, default=0.0):.1f} ps")
    masters = Counter(cells["fast_func"][name]["master"] for name in names)
    out.append("masters: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    out.append("names: " + ", ".join(f"{prefix} {count}" for prefix, count in
                                      Counter(name_prefix(name) for name in names).most_common()))
    out.append("")

    # by endpoint kind of the worst hold path
    kind_of = {name: endpoint_kind(cells[worst[name]][name]) if worst[name] else "untimed" for name in names}
    rows = []
    for kind in KINDS + ("untimed",):
        members = [name for name in names if kind_of[name] == kind]
        if not members and kind in ("output port", "untimed"):
            continue
        rows.append([kind, len(members), sum(1 for name in members if classes[name] in ("func", "shift", "both")),
                     sum(1 for name in members if classes[name] == "neither"),
                     len({cells[worst[name]][name]["endpoint"] for name in members if worst[name]}),
                     f"{sum(delay_of(name) for name in members):.0f}"])
    table("2. Hold cells by endpoint kind of their worst hold path (worse of func and shift)",
          ["endpoint kind", "cells", "needed", "not needed", "endpoints", "delay ps"], rows, out)

    # by inserting stage
    if not args.stages:
        first_stage = {name: "not read" for name in names}
        stage_order = ["not read"]
    else:
        first_stage = {}
        for name in names:
            first_stage[name] = next((stage for stage in args.stages if name in stages[stage]), final_stage)
        stage_order = list(args.stages) + [final_stage]
    rows = []
    for stage in stage_order:
        members = [name for name in names if first_stage[name] == stage]
        prefixes = Counter(name_prefix(name) for name in members)
        already = sum(1 for name in members if stage in stages and stages[stage][name].startswith("HB"))
        numbers = [int(name[4:]) for name in members if name_prefix(name) == "hold"]
        span = f"{min(numbers)}..{max(numbers)}" if numbers else "-"
        rows.append([stage, len(members), already if stage in stages else "-",
                     sum(1 for name in members if classes[name] == "neither"),
                     ", ".join(f"{prefix} {prefixes[prefix]}" for prefix in PREFIXES + ("other",) if prefixes[prefix]) or "-",
                     span])
    table("3. Hold cells by the first stage database that holds an instance of that name",
          ["stage", "cells", "a hold cell there", "not needed", "names", "hold numbers"], rows, out)
    # a gap in the running numbers marks a repair that wrote no database of its own
    for stage in stage_order:
        numbered = sorted((int(name[4:]), name) for name in names
                          if first_stage[name] == stage and name_prefix(name) == "hold")
        for index in range(1, len(numbered)):
            if numbered[index][0] - numbered[index - 1][0] > NUMBER_GAP:
                below = [name for _, name in numbered[:index]]
                above = [name for _, name in numbered[index:]]
                out.append(f"{stage}: hold numbers jump from {numbered[index - 1][1]} to {numbered[index][1]}: "
                           f"{len(below)} cells below ({sum(1 for name in below if classes[name] == 'both')} needed), "
                           f"{len(above)} above ({sum(1 for name in above if classes[name] == 'both')} needed)")
    out.append("")

    # capture minus launch
    skew = {}
    sink_skew = {}
    for name in names:
        if not worst[name]:
            continue
        record = cells[worst[name]][name]
        skew[name] = record["capture"] - record["launch"] - abs(record["crpr"])
        mode = worst[name].split("_")[1]
        launch_clock = record["start"].rsplit("/", 1)[0] + "/CLK"
        capture_clock = record["endpoint"].rsplit("/", 1)[0] + "/CLK"
        if launch_clock in signoff_sinks[mode] and capture_clock in signoff_sinks[mode]:
            sink_skew[name] = signoff_sinks[mode][capture_clock] - signoff_sinks[mode][launch_clock]
    rows = []
    for label in bin_labels(SKEW_EDGES):
        members = [name for name in skew if bin_label(skew[name], SKEW_EDGES) == label]
        rows.append([label, len(members), sum(1 for name in members if kind_of[name].startswith("scan input from the previous")),
                     sum(1 for name in members if classes[name] == "neither"),
                     f"{sum(delay_of(name) for name in members):.0f}",
                     sum(1 for name in sink_skew if bin_label(sink_skew[name], SKEW_EDGES) == label)])
    table("4. Hold cells by capture minus launch clock arrival of their worst hold path (ps): as the check sees it "
          "(early launch, late capture, less the CRPR credit), and from sign-off's clock arrivals at the two flops",
          ["capture - launch", "cells", "scan hops", "not needed", "delay ps", "cells by sign-off arrivals"], rows, out)
    out.append(f"cells whose worst path runs flop to flop, with sign-off arrivals at both: {len(sink_skew)}")
    out.append("")

    # end slack
    end_slack = {name: cells[worst[name]][name]["slack"] for name in names if worst[name]}
    rows = []
    for label in bin_labels(SLACK_EDGES):
        members = [name for name in end_slack if bin_label(end_slack[name], SLACK_EDGES) == label]
        rows.append([label, len(members), len({cells[worst[name]][name]["endpoint"] for name in members}),
                     sum(1 for name in members if classes[name] == "neither"),
                     f"{sum(delay_of(name) for name in members):.0f}"])
    table("5. Hold cells by the hold slack that their worst path ends at, worse of func and shift (ps)",
          ["end slack", "cells", "endpoints", "not needed", "delay ps"], rows, out)
    padded = {}
    for name in end_slack:
        record = cells[worst[name]][name]
        padded[record["endpoint"]] = min(padded.get(record["endpoint"], math.inf), record["slack"])
    above = [slack - MARGIN_PS for slack in padded.values() if slack > MARGIN_PS]
    out.append(f"padded endpoints {len(padded)}, {len(above)} of them above +{MARGIN_PS:g} ps by "
               f"{sum(above):.0f} ps in total (mean {sum(above) / max(1, len(above)):.1f} ps)")
    path_hold = {}
    for name in end_slack:
        record = cells[worst[name]][name]
        path_hold[record["endpoint"]] = max(path_hold.get(record["endpoint"], 0.0), record["path_delay"])
    bare = [endpoint for endpoint in padded if padded[endpoint] - path_hold[endpoint] >= MARGIN_PS]
    removable = sum(max(0.0, min(path_hold[endpoint], padded[endpoint] - MARGIN_PS)) for endpoint in padded)
    out.append(f"padded endpoints that keep +{MARGIN_PS:g} ps with every hold cell of their worst path taken out: "
               f"{len(bare)}; hold-cell delay that the worst paths can give up: {removable:.0f} ps")
    out.append(f"cells needed in neither mode {sum(1 for name in names if classes[name] == 'neither')}, "
               f"their delay {sum(delay_of(name) for name in names if classes[name] == 'neither'):.0f} ps")
    out.append("")

    # setup paths at the slow corner
    paths = []
    for where, fields in sessions["slow_func"]["sections"]["setup"]["rows"]:
        (_, slack, endpoint, start, launch, capture, crpr, first, holds, hold, wire, logic,
         margin, arrival, required) = fields
        values = {key: number(text, where) for key, text in (
            ("slack", slack), ("launch", launch), ("capture", capture), ("crpr", crpr), ("first", first),
            ("hold", hold), ("wire", wire), ("logic", logic), ("arrival", arrival), ("required", required))}
        port_start = "/" not in start
        values["input"] = values["first"] if port_start else 0.0
        values["logic"] += 0.0 if port_start else values["first"]
        total = values["launch"] + values["input"] + values["logic"] + values["hold"] + values["wire"]
        if abs(total - values["arrival"]) > 0.05:
            raise Broken(f"{where}: path delays add to {total:.3f} ps, the arrival is {values['arrival']:.3f} ps")
        values["skew"] = values["capture"] - values["launch"] + abs(values["crpr"])
        values["holds"] = int(number(holds, where))
        values["endpoint"] = endpoint
        values["start"] = start
        paths.append(values)
    if len(paths) != 50:
        raise Broken(f"slow_func: {len(paths)} setup paths, 50 wanted")
    with open(os.path.join(args.out, "setup_paths.txt"), "w") as handle:
        handle.write("slack\tskew\thold_cells\thold\twire\tlogic\tinput\tendpoint\tstartpoint\n")
        for values in paths:
            handle.write(f"{values['slack']:.1f}\t{values['skew']:.1f}\t{values['holds']}\t{values['hold']:.1f}\t"
                         f"{values['wire']:.1f}\t{values['logic']:.1f}\t{values['input']:.1f}\t"
                         f"{values['endpoint']}\t{values['start']}\n")
    rows = []
    for values in paths[:10]:
        rows.append([values["endpoint"], f"{values['slack']:.1f}", f"{values['skew']:.1f}", values["holds"],
                     f"{values['hold']:.1f}", f"{values['wire']:.1f}", f"{values['logic']:.1f}", f"{values['input']:.1f}"])
    count = len(paths)
    mean = {key: sum(values[key] for values in paths) / count for key in ("slack", "skew", "hold", "wire", "logic", "input")}
    rows.append([f"mean of {count}", f"{mean['slack']:.1f}", f"{mean['skew']:.1f}",
                 f"{sum(values['holds'] for values in paths) / count:.2f}", f"{mean['hold']:.1f}",
                 f"{mean['wire']:.1f}", f"{mean['logic']:.1f}", f"{mean['input']:.1f}"])
    table("6. Worst setup paths at SS in func, one per endpoint (ps; skew is capture minus launch plus the CRPR credit)",
          ["endpoint (10 worst and the mean of all)", "slack", "skew", "hold cells", "hold delay", "wire", "logic", "input"],
          rows, out)
    out.append(f"summary: {count} paths, slack {paths[0]['slack']:.1f} to {paths[-1]['slack']:.1f} ps, "
               f"skew {min(v['skew'] for v in paths):.1f} to {max(v['skew'] for v in paths):.1f} ps (mean {mean['skew']:.1f}), "
               f"{sum(1 for v in paths if v['holds'])} paths hold {sum(v['holds'] for v in paths)} hold cells "
               f"({sum(v['hold'] for v in paths):.1f} ps), wire {mean['wire']:.1f} ps and logic {mean['logic']:.1f} ps a path, "
               f"{sum(1 for v in paths if v['input'])} paths start at a port")
    out.append("")

    # clock network and its power
    clock = {}
    for where, fields in sessions["slow_func"]["sections"]["clock"]["rows"]:
        clock[fields[1]] = int(number(fields[2], where))
    for key in ("buffers", "inverters", "gates", "spare_gates", "sinks"):
        if key not in clock:
            raise Broken(f"slow_func: clock section has no {key}")
    power = {}
    for where, line in sessions["slow_func"]["sections"]["power"]["rows"]:
        words = line.split()
        if not words or set(line.strip()) <= {"-"}:
            continue
        if words[0] in POWER_GROUPS and len(words) == 6:
            power[words[0]] = [number(word, where) for word in words[1:5]]
        elif words[0] == "Group" or (words[-1].endswith("%") and all(re.fullmatch(r"[0-9.]+%", word) for word in words)):
            continue
        elif words[0] in ("Internal", "Power"):
            continue
        else:
            raise Broken(f"{where}: unparsed power line: {line}")
    for group in ("Clock", "Total"):
        if group not in power:
            raise Broken(f"slow_func: power report has no {group} row")
    rows = [["clock buffers", clock["buffers"]], ["clock inverters", clock["inverters"]],
            ["clock gates", clock["gates"]], ["spare clock gates", clock["spare_gates"]],
            ["clock sinks", clock["sinks"]],
            ["clock group power, mW", f"{power['Clock'][3] * 1e3:.3f}"],
            ["of which internal / switching / leakage, mW",
             " / ".join(f"{value * 1e3:.3f}" for value in power["Clock"][:3])],
            ["total power, mW", f"{power['Total'][3] * 1e3:.3f}"]]
    table("7. Clock network at SS (power with the timer's default activity)", ["figure", "value"], rows, out)

    # timed hold endpoints, flow session against sign-off
    flow_timed = timed_hold_endpoints(endpoints["fast_flow"])
    sinks_gate = {}
    for gate, row in gates.items():
        for sink in row["sinks"]:
            sinks_gate[sink] = gate

    def difference_class(pin):
        instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
        if instance.startswith("spare_"):
            return "spare cell"
        if "/" not in pin:
            return "port"
        if instance in sinks_gate:
            return "behind a clock gate"
        return "other"

    rows = []
    listing = []
    for mode in SIGNOFF_MODES:
        signoff_set = signoff[mode]
        only_flow = sorted(set(flow_timed) - set(signoff_set))
        only_signoff = sorted(set(signoff_set) - set(flow_timed))
        flow_classes = Counter(difference_class(pin) for pin in only_flow)
        signoff_classes = Counter(difference_class(pin) for pin in only_signoff)
        rows.append([f"flow against {mode}", signoff_counts[mode]["hold"], signoff_counts[mode]["output hold"], len(signoff_set),
                     len(flow_timed), len(only_flow), len(only_signoff),
                     ", ".join(f"{key} {value}" for key, value in sorted(signoff_classes.items())) or "-",
                     ", ".join(f"{key} {value}" for key, value in sorted(flow_classes.items())) or "-"])
        for pin in only_signoff:
            listing.append(f"{mode}\tsign-off only\t{difference_class(pin)}\t{pin}\t{signoff_set[pin]:.1f}")
        for pin in only_flow:
            listing.append(f"{mode}\tflow only\t{difference_class(pin)}\t{pin}\t{flow_timed[pin]:.1f}")
    with open(os.path.join(args.out, "endpoint_differences.txt"), "w") as handle:
        handle.write("mode\tside\tclass\tendpoint\thold slack ps\n")
        handle.write("".join(line + "\n" for line in listing))
    for view, mode in (("fast_func", "func"), ("fast_shift", "shift")):
        timed = timed_hold_endpoints(endpoints[view])
        rows.append([f"{mode} constraints", signoff_counts[mode]["hold"], signoff_counts[mode]["output hold"],
                     len(signoff[mode]), len(timed), len(set(timed) - set(signoff[mode])),
                     len(set(signoff[mode]) - set(timed)), "-", "-"])
    table("8. Timed hold endpoints at FF: the flow's session (scan_en free) against sign-off's rows of each mode",
          ["session", "sign-off hold", "output hold", "sign-off all", "session", "flow only", "sign-off only",
           "sign-off only by class", "flow only by class"], rows, out)
    out.append(f"the differing endpoints are listed in {os.path.join(args.out, 'endpoint_differences.txt')}")
    out.append("")

    # hold slack, session against sign-off
    rows = []
    for label, view, mode, below in (("flow session - sign-off func", "fast_flow", "func", math.inf),
                                     ("flow session - sign-off shift", "fast_flow", "shift", math.inf),
                                     (f"as above, sign-off func under +{NEAR_PS:g} ps", "fast_flow", "func", NEAR_PS),
                                     (f"as above, sign-off shift under +{NEAR_PS:g} ps", "fast_flow", "shift", NEAR_PS),
                                     ("func constraints - sign-off func", "fast_func", "func", math.inf),
                                     ("shift constraints - sign-off shift", "fast_shift", "shift", math.inf)):
        timed = flow_timed if view == "fast_flow" else timed_hold_endpoints(endpoints[view])
        common = sorted(pin for pin in set(timed) & set(signoff[mode]) if signoff[mode][pin] < below)
        if not common:
            raise Broken(f"no endpoint common to {view} and sign-off's {mode} rows")
        differences = [timed[pin] - signoff[mode][pin] for pin in common]
        worst_session = min(timed[pin] for pin in common)
        worst_signoff = min(signoff[mode][pin] for pin in common)
        rows.append([label, len(common), f"{sum(differences) / len(differences):+.2f}",
                     f"{percentile(differences, 0.95):+.2f}", f"{percentile(differences, 0.99):+.2f}",
                     f"{max(differences):+.2f}", f"{min(differences):+.2f}",
                     f"{worst_session:+.2f} / {worst_signoff:+.2f}"])
    table("9. Hold slack at FF per common endpoint, session minus sign-off (ps)",
          ["comparison", "endpoints", "mean", "95th", "99th", "largest", "smallest", "worst session / sign-off"],
          rows, out)

    with open(os.path.join(args.out, "hold_cells.txt"), "w") as handle:
        handle.write("cell\tmaster\tmode\tflow\tkind\tstage\tskew\tend_slack\tdelay\tendpoint\n")
        for name in names:
            view = worst[name]
            record = cells[view][name] if view else {}
            handle.write(f"{name}\t{cells['fast_func'][name]['master']}\t{classes[name]}\t{flow_need[name]}\t"
                         f"{kind_of[name]}\t{first_stage[name]}\t{skew.get(name, math.nan):.1f}\t"
                         f"{end_slack.get(name, math.nan):.1f}\t{delay_of(name):.1f}\t{record.get('endpoint', '-')}\n")

    print("\n".join(out))
    print(f"hold-breakdown: PASS {len(names)} hold cells of {final_stage}")


if __name__ == "__main__":
    try:
        main()
    except Broken as error:
        print(f"hold-breakdown: FAIL {error}")
        sys.exit(1)
