#!/usr/bin/env python3
# usage: scripts/power_table.py REPORTS LIMITS RTL_GATES NETLIST_GATES
# Turns the timer's power reports into the per-instance table and the figures
# that scripts/power_units.py reads, in the form of the sign-off power check.

import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_units import read_gate_log  # noqa: E402

GROUPS = {"Sequential": "sequential_power_mw", "Combinational": "combinational_power_mw",
          "Clock": "clock_power_mw", "Macro": "macro_power_mw", "Pad": "pad_power_mw"}


def fail(message):
    print(f"power-table: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def figure(value, where):
    if not isinstance(value, (int, float)) or math.isnan(value) or value < 0:
        fail(f"unknown or negative figure {value} in {where}")
    return float(value)


def read_json(path):
    # the timer escapes brackets in names, which JSON does not allow
    text = re.sub(r'\\([^"\\/bfnrtu])', r"\1", open(path).read())
    try:
        return json.loads(text)
    except json.JSONDecodeError as error:
        fail(f"unparsed {path}: {error}")


def main():
    reports, limits, rtl_gates, netlist_gates = sys.argv[1:5]

    # every pin carries the simulated activity
    annotation = open(f"{reports}/annotation.txt").read()
    saif = re.search(r"^saif\s+(\d+)$", annotation, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", annotation, re.M)
    if not saif or not unannotated:
        fail(f"unparsed {reports}/annotation.txt")
    if int(saif.group(1)) == 0 or int(unannotated.group(1)) != 0:
        fail(f"{saif.group(1)} pins annotated, {unannotated.group(1)} not")

    cells = {}
    with open(f"{reports}/cells.tsv") as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or fields[0] in cells:
                fail(f"{reports}/cells.tsv line {number}: unparsed or repeated")
            cells[fields[0]] = fields[1]

    rows = []
    seen = set()
    for entry in read_json(f"{reports}/instances.json"):
        name = entry.get("name")
        if name not in cells or name in seen:
            fail(f"instance {name} of the power report is unknown or repeated")
        seen.add(name)
        parts = [figure(entry.get(key), name) for key in ("internal", "switching", "leakage", "total")]
        rows.append((name, cells[name], *parts))
    if seen != set(cells):
        fail(f"{len(set(cells) - seen)} instances have no power (first {sorted(set(cells) - seen)[:3]})")
    with open(f"{reports}/instances.tsv", "w") as table:
        print("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w", file=table)
        for row in sorted(rows):
            print("\t".join(row[:2]) + "\t" + "\t".join(repr(value) for value in row[2:]), file=table)

    # groups, with the limits' fixed SRAM power added as the sign-off check adds it
    groups = read_json(f"{reports}/groups.json")
    with open(limits, "rb") as file:
        estimates = tomllib.load(file)["power"]["macro_mw"]
    fixed = sum(estimates[cell] for cell in cells.values() if cell in estimates)
    figures = {}
    for group, key in GROUPS.items():
        if group not in groups:
            fail(f"no group {group} in the power report")
        figures[key] = figure(groups[group].get("total"), group) * 1e3
    # The timer adds its total in single precision, which drifts by about 0.01 mW over 100,000
    # instances, so the totals are the sums of its groups, and its own total is only compared.
    for key in ("internal", "switching", "leakage", "total"):
        summed = sum(figure(groups[group].get(key), group) for group in GROUPS) * 1e3
        reported = figure(groups.get("Total", {}).get(key), "Total") * 1e3
        if abs(summed - reported) > 1e-3 * max(summed, 1e-3):
            fail(f"the groups' {key} power adds up to {summed:.4f} mW, the timer's total is {reported:.4f} mW")
        figures["power_mw" if key == "total" else f"{key}_power_mw"] = summed
    figures["macro_power_mw"] += fixed
    figures["power_mw"] += fixed
    figures["macro_fixed_mw"] = fixed

    # free clock load
    clock_net = open(f"{reports}/clock_net.txt").read()
    load = re.search(r"Pin capacitance: ([\d.]+)(?:-([\d.]+))?", clock_net)
    loads = re.search(r"Number of loads: (\d+)", clock_net)
    if not load or not loads:
        fail(f"unparsed {reports}/clock_net.txt")
    figures["free_clock_pins"] = int(loads.group(1))
    figures["free_clock_load_ff"] = float(load.group(2) or load.group(1))

    # gates of the netlist run against those of the RTL run, edge for edge
    rtl = {name: counts[:2] for name, counts in read_gate_log(rtl_gates).items()}
    netlist = {name: counts[:2] for name, counts in read_gate_log(netlist_gates).items()}
    if set(rtl) != set(netlist):
        fail(f"gates of the RTL and netlist runs differ: {sorted(set(rtl) ^ set(netlist))[:4]}")
    differ = sorted(name for name in rtl if rtl[name] != netlist[name])
    if differ:
        name = differ[0]
        fail(f"{len(differ)} gates give other cycles or edges on the netlist (first {name}: {rtl[name]} "
             f"against {netlist[name]})")
    figures["gates"] = len(rtl)

    with open(f"{reports}/report.json", "w") as output:
        json.dump({"figures": figures}, output, indent=1)
    for key, value in figures.items():
        print(f"{key}: {value:.3f}" if isinstance(value, float) else f"{key}: {value}")
    print("POWER-TABLE PASS")


if __name__ == "__main__":
    main()
