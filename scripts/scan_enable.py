#!/usr/bin/env python3
# usage: scripts/scan_enable.py --config signoff/NAME.toml SS.txt FF.txt
# The reports of scripts/scan_enable.tcl against the configuration's goals.

import argparse
import os
import re
import sys
import tomllib

KINDS = ("flops", "gates", "memory_gates", "other")
KIND_NAMES = {"flops": "scan flop SE", "gates": "clock gate SE", "memory_gates": "memory clock gate SE",
              "other": "other sink"}
CORNERS = ("SS", "FF")

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"
PATTERNS = [
    ("corner", re.compile(r"corner (SS|FF)")),
    ("constraints", re.compile(r"constraints (\S+)")),
    ("layout", re.compile(r"layout (\S+) (\S+)")),
    ("other_sink", re.compile(r"other sink (\S+) \((\S+)\)")),
    ("untimed_port", re.compile(r"untimed port scan_en")),
    ("tree", re.compile(r"tree levels ([0-9]+) to ([0-9]+), cells ([0-9]+), inverters ([0-9]+), "
                        r"sinks ([0-9]+), inverted ([0-9]+)")),
    ("sinks", re.compile(r"sinks (\w+) ([0-9]+)")),
    ("arrival", re.compile(rf"arrival (\w+) best ({NUMBER}) (\S+) worst ({NUMBER}) (\S+)")),
    ("arrival_none", re.compile(r"arrival (\w+) none")),
    ("slew", re.compile(rf"slew worst ({NUMBER}) (\S+)")),
    ("slew_none", re.compile(r"slew none")),
    ("check", re.compile(rf"(setup|hold) (\w+) timed ([0-9]+) untimed ([0-9]+) worst ({NUMBER}) (\S+)")),
    ("check_none", re.compile(r"(setup|hold) (\w+) timed 0 untimed ([0-9]+)")),
]


def load_config(path, seen=None):
    seen = seen or set()
    if path in seen:
        sys.exit(f"{path}: included twice")
    seen.add(path)
    with open(path, "rb") as file:
        config = tomllib.load(file)
    included = config.get("include", [])
    goals = []
    for name in [included] if isinstance(included, str) else included:
        goals += load_config(name, seen)
    return goals + config.get("goal", [])


def goal_ps(goals, figure, notes):
    bounds = [goal["min"] for goal in goals if goal.get("figure") == figure and "min" in goal]
    if not bounds:
        notes.append(f"note: no goal {figure} in the configuration, so slack is held to 0")
        return 0.0
    return 1000.0 * max(bounds)


def read_report(path, findings):
    report = {"path": path, "sinks": {}, "arrival": {}, "check": {}, "other_sinks": [], "untimed_port": False}
    if not os.path.isfile(path):
        findings.append(f"{path}: no report")
        return report
    with open(path) as file:
        lines = file.read().splitlines()
    for number, line in enumerate(lines, 1):
        for kind, pattern in PATTERNS:
            match = pattern.fullmatch(line)
            if match:
                break
        else:
            findings.append(f"{path}:{number}: unparsed line: {line}")
            continue
        fields = match.groups()
        if kind in ("corner", "constraints", "layout", "tree", "slew", "slew_none"):
            if kind.split("_")[0] in report:
                findings.append(f"{path}:{number}: a second {kind.split('_')[0]} line")
            report[kind.split("_")[0]] = fields
        elif kind == "other_sink":
            report["other_sinks"].append(fields[0])
        elif kind == "untimed_port":
            report["untimed_port"] = True
        elif kind == "sinks":
            report["sinks"][fields[0]] = int(fields[1])
        elif kind in ("arrival", "arrival_none"):
            report["arrival"][fields[0]] = fields[1:]
        elif kind == "check":
            report["check"][fields[0], fields[1]] = fields[2:]
        elif kind == "check_none":
            report["check"][fields[0], fields[1]] = ("0", fields[2])
    for section in ("corner", "constraints", "layout", "tree", "slew"):
        if section not in report:
            findings.append(f"{path}: no {section} line")
    for kind in KINDS:
        if kind not in report["sinks"]:
            findings.append(f"{path}: no sinks line for {kind}")
        if kind not in report["arrival"]:
            findings.append(f"{path}: no arrival line for {kind}")
        for check in ("setup", "hold"):
            if (check, kind) not in report["check"]:
                findings.append(f"{path}: no {check} line for {kind}")
    unknown = set(report["sinks"]) | set(report["arrival"]) | {kind for _, kind in report["check"]}
    for kind in sorted(unknown - set(KINDS)):
        findings.append(f"{path}: unknown sink kind {kind}")
    return report


def judge(report, goals, findings):
    path = report["path"]
    if report["untimed_port"]:
        findings.append(f"{path}: scan_en itself is untimed")
    for pin in report["other_sinks"]:
        findings.append(f"{path}: scan_en reaches {pin}, which is neither a scan flop's nor a clock gate's SE pin")
    if "tree" in report:
        sinks, inverted = int(report["tree"][4]), int(report["tree"][5])
        if inverted:
            findings.append(f"{path}: {inverted} sinks take scan_en inverted")
        counted = sum(report["sinks"].get(kind, 0) for kind in KINDS)
        if counted != sinks:
            findings.append(f"{path}: the sink kinds add up to {counted}, the tree has {sinks}")
    if report["sinks"].get("other"):
        findings.append(f"{path}: {report['sinks']['other']} other sinks")
    for kind in ("flops", "gates", "memory_gates"):
        if kind in report["sinks"] and not report["sinks"][kind]:
            findings.append(f"{path}: scan_en reaches no {KIND_NAMES[kind]} pin")
    for kind in KINDS:
        count = report["sinks"].get(kind, 0)
        if count and len(report["arrival"].get(kind, ())) != 4:
            findings.append(f"{path}: no arrival at the {count} {KIND_NAMES[kind]} pins")
        for check in ("setup", "hold"):
            fields = report["check"].get((check, kind))
            if fields is None:
                continue
            timed, untimed = int(fields[0]), int(fields[1])
            if timed + untimed != count:
                findings.append(f"{path}: {check} of {timed} + {untimed} {KIND_NAMES[kind]} pins, of {count}")
            if untimed:
                findings.append(f"{path}: {untimed} {KIND_NAMES[kind]} pins untimed for {check}")
            if timed and len(fields) == 4:
                slack = float(fields[2])
                if slack < goals[check]:
                    findings.append(f"{path}: {check} {slack:.1f} ps at {fields[3]}, under the goal of "
                                    f"{goals[check]:g} ps")
    if "slew" in report and report["slew"] == ():
        findings.append(f"{path}: no slew on the tree")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    notes = []
    configured = load_config(args.config)
    goals = {"setup": goal_ps(configured, "setup_slack_ns", notes), "hold": goal_ps(configured, "hold_slack_ns", notes)}

    findings = []
    reports = [read_report(path, findings) for path in args.reports]
    corners = tuple(report.get("corner", ("?",))[0] for report in reports)
    if corners != CORNERS:
        findings.append(f"corners {', '.join(corners)} in the reports, not {', '.join(CORNERS)}")
    for report in reports:
        judge(report, goals, findings)
    shared = [(report.get("constraints"), report.get("layout"), report.get("tree")) for report in reports]
    if any(figures != shared[0] for figures in shared[1:]):
        findings.append("the reports differ in constraints, layout or tree")

    for note in notes:
        print(note)
    print(f"goals: setup {goals['setup']:g} ps, hold {goals['hold']:g} ps")
    for report in reports:
        if "corner" not in report or "tree" not in report:
            continue
        levels_low, levels_high, cells, inverters, sinks, _ = report["tree"]
        print(f"{report['corner'][0]}: {report['constraints'][0] if 'constraints' in report else '?'}, "
              f"tree of {cells} cells ({inverters} inverters) in {levels_low} to {levels_high} levels, {sinks} sinks")
        for kind in KINDS:
            count = report["sinks"].get(kind, 0)
            arrival = report["arrival"].get(kind, ())
            if not count or len(arrival) != 4:
                continue
            setup = report["check"].get(("setup", kind), ())
            hold = report["check"].get(("hold", kind), ())
            print(f"  {KIND_NAMES[kind]:22s} {count:6d} pins, arrival {float(arrival[0]):7.1f} to {float(arrival[2]):7.1f} ps, "
                  f"setup {float(setup[2]) if len(setup) == 4 else float('nan'):7.1f} ps, "
                  f"hold {float(hold[2]) if len(hold) == 4 else float('nan'):6.1f} ps")
        if len(report.get("slew", ())) == 2:
            print(f"  worst slew {float(report['slew'][0]):.1f} ps at {report['slew'][1]}")
    for finding in findings:
        print(f"FAIL {finding}")
    if findings:
        print(f"scan enable: FAIL, {len(findings)} findings")
        sys.exit(1)
    print("scan enable: PASS")


if __name__ == "__main__":
    main()
