#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import math
import re
import sys
import os
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from load_rates import read_rates  # noqa: E402

UNITS = [
    ("stream", [r"u_cb_buffer\.", r"u_stream\.(?!u_queue\.)"]),
    ("refill", [r"u_rf_buffer\.", r"u_rq_buffer\.", r"u_refill\."]),
    ("coarse array", [r"u_search\.u_coarse\."]),
    ("fine group 0", [r"u_search\.group\[0\]\."]),
    ("fine group 1", [r"u_search\.group\[1\]\."]),
    ("fine group 2", [r"u_search\.group\[2\]\."]),
    ("row broadcast", [r"u_search\.u_broadcast\."]),
    ("pass control and stall", [r"u_search\.u_control\.", r"u_search\.u_stall\.", r"u_search\.[^.]+$",
                                r"u_search\.(u_record_gate|parameters\[\d+\])\."]),
    ("decision and result queue", [r"u_search\.u_decision\.", r"u_stream\.u_queue\.", r"u_res_buffer\."]),
    ("spare cells", [r"spare_\d+_\d+_"]),
]
UNIT_NAMES = [unit for unit, _ in UNITS]
UNIT_PATTERNS = [(index, re.compile(pattern)) for index, (_, patterns) in enumerate(UNITS) for pattern in patterns]

PORT_UNITS = {"cb": "stream", "rst": "stream", "rf": "refill", "rq": "refill", "res": "decision and result queue"}

GROUPS = ["sequential", "clock", "combinational"]
SIGNOFF_FIGURES = {"sequential": "sequential_power_mw", "clock": "clock_power_mw",
                   "combinational": "combinational_power_mw", "macro": "macro_power_mw",
                   "leakage": "leakage_power_mw", "total": "power_mw"}

# allowed gap between a group sum and the sign-off figure, in mW
TOLERANCE_MW = 0.005


def fail(message):
    print(f"power-units: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    for index, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return index
    return None


def read_lef(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = {"class": None, "pins": {}}
                    cells[words[1]] = cell
                    pin = None
                elif cell is None:
                    continue
                elif words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                    cell["pins"].setdefault(pin, {"direction": None, "use": "SIGNAL"})
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and re.sub(r"\[\d+\]$", "", words[1]) == pin:
                        pin = None
                    elif cells.get(words[1]) is cell:
                        cell = None
                        pin = None
                elif pin is None:
                    if words[0] == "CLASS":
                        cell["class"] = words[1]
                elif words[0] == "DIRECTION":
                    cell["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE":
                    cell["pins"][pin]["use"] = words[1]
    return cells


def read_sequential_cells(paths):
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                elif cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                    sequential.add(cell)
    if not sequential:
        fail("no sequential cell in the Liberty files")
    return sequential


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_concat(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            fail(f"unparsed connection {text[:60]}")
        return [net_name(part) for part in text[1:-1].split(",") if part.strip()]
    if text == "":
        return []
    return [net_name(text)]


def read_netlist(path, top):
    with open(path) as netlist:
        text = netlist.read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"no module {top} in {path}")
    ports = {}
    instances = {}
    for statement in match.group(1).split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            width = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            names = [name.strip() for name in width.group(5).split(",")]
            for name in names:
                if width.group(2):
                    high, low = int(width.group(3)), int(width.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = words[0]
                else:
                    ports[name] = words[0]
            continue
        if words[0] == "wire":
            continue
        header = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not header:
            fail(f"unparsed statement {statement[:80]}")
        cell, name, body = header.group(1), net_name(header.group(2)), header.group(3)
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*?)\)\s*(?:,|$)", body, re.S):
            pins[pin] = split_concat(connection)
        if len(pins) != len(re.findall(r"(?:^|,)\s*\.\w+\s*\(", body)):
            fail(f"unparsed connections of {name}")
        if name in instances:
            fail(f"instance {name} twice in the netlist")
        instances[name] = (cell, pins)
    return ports, instances


def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path} line {number}: unparsed figure")
            if any(math.isnan(value) or value < 0 for value in (internal, switching, leakage, total)):
                fail(f"{path} line {number}: negative or unknown figure")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * total:
                fail(f"{path} line {number}: parts do not add up to the total")
            if fields[0] in power:
                fail(f"{path} line {number}: instance {fields[0]} twice")
            power[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not power:
        fail(f"no instance in {path}")
    return power


def read_gate_log(path):
    gates = {}
    passed = False
    with open(path) as log:
        for line in log:
            if line.startswith("BENCH PASS"):
                passed = True
            if line.startswith("BENCH FAIL"):
                fail(f"the workload run failed ({path})")
            match = re.match(r"GATE colobus_me_tb\.dut\.(\S+)\.u_activity cycles (\d+) edges (\d+) unknown (\d+)$",
                             line.strip())
            if match:
                gates[match.group(1)] = tuple(int(value) for value in match.group(2, 3, 4))
            elif line.startswith("GATE"):
                fail(f"unparsed line in {path}: {line.strip()}")
    if not passed:
        fail(f"no BENCH PASS in {path}")
    if not gates:
        fail(f"no gate counts in {path}")
    return gates

# register groups of the power plan by row, as the load-rate run names them with their load condition
# Rows named "candidate" are free groups that the plan leaves out.
PLAN_GROUPS = [
    ("SRAM capture", "read_data", "read_pending", None),
    ("read skids", "head+tail", "in_valid|count!=0", None),
    ("block record", "record_*", "block_take", None),
    ("fine parameters", "fine_*[0]", "start_taken&start_parity==0", None),
    ("fine parameters", "fine_*[1]", "start_taken&start_parity==1", None),
    ("quarter builder", "held_*", "beat_decimate", None),
    ("quarter builder", "pair_*", "held_decimate", None),
    ("quarter builder", "sum_*", "pair_valid", None),
    ("quarter builder", "moved_*", "sum_valid", None),
    ("quarter builder", "accumulator", "moved_valid", None),
    ("quarter builder", "done_*", "moved_valid", None),
    ("quarter builder", "macro_write_data", "row_done", None),
    ("port buffers", "spare_data", "in_fire&!spare_valid", r"u_(rf|rq|res)_buffer$"),
    ("port buffers", "out_data", "out_free&(spare_valid|in_fire)", r"u_(rf|rq|res)_buffer$"),
    ("window and current rows", "window_a+window_b", "window_advance", None),
    ("window and current rows", "current_a+current_b", "current_load", None),
    ("candidate", "spare_data", "in_fire&!spare_valid", r"u_cb_buffer$"),
    ("candidate", "out_data", "out_free&(spare_valid|in_fire)", r"u_cb_buffer$"),
    ("candidate", "bank_write_data+write_address", "write_next", None),
    ("candidate", "read_bank_address", "read_next", None),
    ("candidate", "entries", "result_push", None),
    ("candidate", "row_sum+sum_row", "read_return", None),
    ("candidate", "group_sum", "sum_valid", None),
    ("candidate", "quarter", "group_end", None),
    ("candidate", "new_x+new_y", "header_take", None),
    ("candidate", "origin_x+origin_y+slide+second+base", "record_push", None),
]

# flags that share a prefix with a group but load on a condition of their own
OWN_FLAGS = {"held_decimate", "pair_valid", "sum_valid", "moved_valid"}


def group_registers(instance, group, registers):
    wanted = []
    for part in group.split("+"):
        part = re.sub(r"\[\d+\]$", "", part)
        if part.endswith("*"):
            wanted.append(re.compile(re.escape(part[:-1]) + r"\w*$"))
        else:
            wanted.append(re.compile(re.escape(part) + "$"))
    found = []
    prefix = instance + "."
    for name in registers:
        if not name.startswith(prefix):
            continue
        base = re.sub(r"(\[\d+\])*(\$.*)?$", "", name[len(prefix):])
        if "." in base or base in OWN_FLAGS:
            continue
        if any(pattern.match(base) for pattern in wanted):
            found.append(name)
    return found


def macro_clock_energy(paths):
    # the largest table value at the clk pin, which the views give in pJ for each edge
    energy = {}
    for path in paths:
        cell = None
        in_clock = False
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    in_clock = False
                elif re.match(r"\s*(pin|bus)\s*\(", line):
                    in_clock = re.match(r"\s*pin\s*\(\s*clk\s*\)", line) is not None
                elif in_clock and cell and "values" in line:
                    values = [float(value) for value in re.findall(r"[-\d.eE]+", line.split("values", 1)[1])]
                    energy[cell] = max([energy.get(cell, 0.0)] + values)
    return energy


def plan_savings(arguments, instances, power, registers, gates, macros, gated, gate_of, clock_cells, clock_sinks,
                 output_nets, branch_cells, gate_rows, figures, totals, std_total):
    rates, rate_gates, cycles = read_rates(arguments.rates)
    if arguments.new_rates:
        new_rates, _, new_cycles = read_rates(arguments.new_rates)
        old_loads = {(row["instance"], row["group"], row["condition"]): row["loads"] for row in rates}
        new_loads = {(row["instance"], row["group"], row["condition"]): row["loads"] for row in new_rates}
        if new_cycles != cycles or old_loads != new_loads:
            differ = sorted(key for key in set(old_loads) | set(new_loads) if old_loads.get(key) != new_loads.get(key))
            fail(f"the changed RTL loads in other cycles: {differ[:3]}")
    run_ns = figures.get("workload_ns")
    if not run_ns:
        fail("the sign-off report has no figure workload_ns")
    frequency = cycles / (run_ns * 1e-9)

    # Clock-pin power of each register cell at a clock in every cycle: the least internal power of a
    # free register of that cell, whose data hardly move. A cell with fewer than 20 free registers
    # takes its least figure too, and the table marks it.
    free_internal = collections.defaultdict(list)
    for name in registers - gated:
        free_internal[instances[name][0]].append(power[name][1])
    if not free_internal:
        fail("no register on the free clock")
    common = max(free_internal, key=lambda cell: len(free_internal[cell]))
    clock_pin = {cell: min(values) for cell, values in free_internal.items() if len(values) >= 20}
    clock_pin_note = {cell: len(values) for cell, values in free_internal.items()}

    def pin_power(cell):
        if cell in clock_pin:
            return clock_pin[cell]
        if cell in free_internal:
            return min(free_internal[cell])
        fail(f"no free register of cell {cell} to take its clock-pin power from")

    # Clock tree: the free tree per clock pin that it drives, and the branch behind a gate per
    # register and share of cycles, less the gate itself.
    free_tree = [name for name in clock_cells if name not in branch_cells]
    free_tree_w = sum(power[name][4] for name in free_tree)
    free_sinks = len(registers - gated) + len(macros) + len(gates)
    per_free_sink = free_tree_w / free_sinks
    # the trunk of the free tree stays whatever it drives, so its leaves alone give a lower bound
    free_leaves = [name for name in free_tree if any(clock_sinks[net] for net in output_nets[name])]
    per_free_leaf = sum(power[name][4] for name in free_leaves) / free_sinks
    branch_w = sum(power[name][4] for name in branch_cells if name not in gates)
    register_share = sum(row["registers"] * row["edges"] / row["cycles"] for row in gate_rows)
    per_gated_sink = branch_w / register_share
    gate_w = sum(power[name][4] for name in gates) / len(gates)
    new_gate_w = gate_w + per_free_sink

    shares = {name + ".u_cell": edges / total for name, (total, edges, _) in rate_gates.items()}
    if set(shares) != gates:
        fail(f"gates of the load-rate run and of the netlist differ: {sorted(set(shares) ^ gates)[:4]}")

    rows = []
    used = set()
    for plan_row, group, condition, instance_pattern in PLAN_GROUPS:
        matched = [row for row in rates if row["group"] == group and row["condition"] == condition
                   and (instance_pattern is None or re.search(instance_pattern, row["instance"]))]
        if not matched:
            fail(f"the load-rate run has no group {group} on {condition}")
        for row in matched:
            names = group_registers(row["instance"], group, registers)
            if group.startswith("fine_*"):
                # both parities share the netlist names; each parity holds half of them
                expected = 2 * row["registers"]
            else:
                expected = row["registers"]
            if len(names) != expected:
                fail(f"{row['instance']} {group}: {len(names)} registers in the netlist, {expected} in the RTL")
            clocks = {gate_of.get(name) for name in names}
            if len(clocks) != 1:
                fail(f"{row['instance']} {group} lies behind several clocks: {sorted(map(str, clocks))}")
            clock = clocks.pop()
            old_rate = 1.0 if clock is None else shares[clock]
            new_rate = row["loads"] / cycles
            if new_rate > old_rate:
                fail(f"{row['instance']} {group} loads in more cycles than its clock runs")
            weight = 0.5 if group.startswith("fine_*") else 1.0
            register_w = weight * sum(power[name][4] for name in names)
            clock_w = weight * sum(min(power[name][1], pin_power(instances[name][0]) * old_rate) for name in names)
            register_saving = clock_w * (1.0 - new_rate / old_rate)
            count = weight * len(names)
            tree_old = count * (per_free_sink if clock is None else per_gated_sink * old_rate)
            tree_new = count * per_gated_sink * new_rate + new_gate_w
            leaf_old = count * (per_free_leaf if clock is None else per_gated_sink * old_rate)
            key = (row["instance"], group, condition)
            if key in used:
                fail(f"{key} is counted twice")
            used.add(key)
            rows.append({"plan": plan_row, "instance": row["instance"], "group": group, "condition": condition,
                         "registers": row["registers"], "clock": clock or "free", "old_rate": old_rate,
                         "new_rate": new_rate, "register_mw": register_w * 1e3, "clock_pin_mw": clock_w * 1e3,
                         "register_saving_mw": register_saving * 1e3, "tree_saving_mw": (tree_old - tree_new) * 1e3,
                         "leaf_saving_mw": (leaf_old - tree_new) * 1e3})

    # SRAM clock pins, each behind a gate that opens for an access
    energy = macro_clock_energy(arguments.macro_liberty)
    macro_rows = []
    for row in rates:
        if row["group"] != "u_macro":
            continue
        name = row["instance"] + ".u_macro"
        if name not in macros:
            fail(f"no SRAM {name} in the netlist")
        cell = instances[name][0]
        if cell not in energy:
            fail(f"no clock-pin energy of {cell} in the SRAM views")
        clock_w = 2 * energy[cell] * 1e-12 * frequency
        if clock_w > power[name][1] * (1 + 1e-6):
            fail(f"{name}: clock-pin power {clock_w * 1e3:.4f} mW above its internal power")
        access_rate = row["loads"] / cycles
        macro_rows.append({"instance": name, "cell": cell, "access_rate": access_rate, "power_mw": power[name][4] * 1e3,
                           "clock_pin_mw": clock_w * 1e3, "saving_mw": clock_w * (1 - access_rate) * 1e3})
    if len(macro_rows) != len(macros):
        fail(f"{len(macro_rows)} SRAMs in the load-rate run, {len(macros)} in the netlist")

    by_plan = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for row in rows:
        entry = by_plan[row["plan"]]
        entry[0] += row["registers"]
        entry[1] += row["register_mw"]
        entry[2] += row["clock_pin_mw"]
        entry[3] += row["register_saving_mw"]
        entry[4] += row["tree_saving_mw"]
        entry[5] += row["leaf_saving_mw"]
    planned = [row for row in rows if row["plan"] != "candidate"]
    register_saving = sum(row["register_saving_mw"] for row in planned)
    tree_saving = sum(row["tree_saving_mw"] for row in planned)
    leaf_saving = sum(row["leaf_saving_mw"] for row in planned)
    macro_saving = sum(row["saving_mw"] for row in macro_rows)
    macro_gates = len(macro_rows)
    macro_gate_mw = macro_gates * new_gate_w * 1e3
    std_now = std_total * 1e3
    std_new = std_now - register_saving - tree_saving + macro_gate_mw
    std_new_leaf = std_now - register_saving - leaf_saving + macro_gate_mw
    macro_now = figures[SIGNOFF_FIGURES["macro"]]
    macro_new = macro_now - macro_saving
    plan = {
        "cycles": cycles, "frequency_ghz": frequency * 1e-9, "clock_pin_uw": {cell: value * 1e6 for cell, value in clock_pin.items()},
        "free_registers_by_cell": clock_pin_note, "common_cell": common,
        "free_tree_mw": free_tree_w * 1e3, "free_sinks": free_sinks, "per_free_sink_uw": per_free_sink * 1e6,
        "per_gated_sink_uw": per_gated_sink * 1e6, "gate_uw": gate_w * 1e6,
        "groups": rows, "macros": macro_rows,
        "per_free_leaf_uw": per_free_leaf * 1e6,
        "standard_cells_mw": std_now, "standard_cells_new_mw": std_new, "standard_cells_new_leaf_mw": std_new_leaf,
        "macro_mw": macro_now, "macro_new_mw": macro_new, "total_new_mw": std_new + macro_new,
    }

    with open(f"{arguments.out}/power_plan.txt", "w") as output:
        print("", file=output)
        print(f"workload {cycles} cycles at {frequency * 1e-9:.4f} GHz", file=output)
        print("clock-pin power at a clock in every cycle, by register cell (uW, free registers):", file=output)
        for cell in sorted(clock_pin_note, key=lambda cell: -clock_pin_note[cell]):
            value = clock_pin.get(cell)
            text = f"{value * 1e6:.3f}" if value is not None else f"{min(free_internal[cell]) * 1e6:.3f} (few)"
            print(f"  {cell:24s} {clock_pin_note[cell]:6d} {text}", file=output)
        print(f"free clock tree {free_tree_w * 1e3:.3f} mW over {free_sinks} clock pins, {per_free_sink * 1e6:.3f} uW a pin, "
              f"its {len(free_leaves)} leaves {per_free_leaf * 1e6:.3f} uW a pin", file=output)
        print(f"gated branches {branch_w * 1e3:.3f} mW, {per_gated_sink * 1e6:.3f} uW a register at a clock in every cycle",
              file=output)
        print(f"clock gate {gate_w * 1e6:.3f} uW on average, {new_gate_w * 1e6:.3f} uW with its pin on the free tree",
              file=output)
        print("", file=output)
        print(f"{'plan':24s} {'instance':40s} {'group':36s} {'regs':>5s} {'clock':>6s} {'old':>7s} {'new':>7s} "
              f"{'mW':>7s} {'pin mW':>7s} {'save':>7s} {'tree':>7s} {'leaf':>7s}", file=output)
        for row in rows:
            print(f"{row['plan']:24s} {row['instance']:40s} {row['group']:36s} {row['registers']:5d} "
                  f"{'free' if row['clock'] == 'free' else 'gated':>6s} {100 * row['old_rate']:6.2f}% "
                  f"{100 * row['new_rate']:6.2f}% {row['register_mw']:7.3f} {row['clock_pin_mw']:7.3f} "
                  f"{row['register_saving_mw']:7.3f} {row['tree_saving_mw']:7.3f} {row['leaf_saving_mw']:7.3f}", file=output)
        print("", file=output)
        print(f"{'plan row':24s} {'regs':>6s} {'mW':>7s} {'pin mW':>7s} {'save':>7s} {'tree':>7s} {'leaf':>7s}", file=output)
        for plan_row, entry in by_plan.items():
            print(f"{plan_row:24s} {entry[0]:6d} {entry[1]:7.3f} {entry[2]:7.3f} {entry[3]:7.3f} {entry[4]:7.3f} {entry[5]:7.3f}",
                  file=output)
        print("", file=output)
        print(f"{'SRAM':40s} {'access':>7s} {'mW':>7s} {'pin mW':>7s} {'save':>7s}", file=output)
        for row in macro_rows:
            print(f"{row['instance']:40s} {100 * row['access_rate']:6.2f}% {row['power_mw']:7.3f} "
                  f"{row['clock_pin_mw']:7.3f} {row['saving_mw']:7.3f}", file=output)
        print("", file=output)
        print(f"planned register groups: {register_saving:.3f} mW at the registers, {tree_saving:.3f} mW in the clock tree "
              f"({leaf_saving:.3f} mW from its leaves alone)", file=output)
        print(f"SRAM clock pins: {macro_saving:.3f} mW, {macro_gates} gates with their pins {macro_gate_mw:.3f} mW",
              file=output)
        print(f"standard cells {std_now:.3f} -> {std_new:.3f} mW ({std_new_leaf:.3f} mW from the leaves alone), "
              f"SRAMs {macro_now:.3f} -> {macro_new:.3f} mW, total {std_now + macro_now:.3f} -> {std_new + macro_new:.3f} mW "
              f"({std_new_leaf + macro_new:.3f} mW)", file=output)
    return plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="colobus_me")
    parser.add_argument("--rates", help="load rates of the netlist's RTL, for the savings of the planned gates")
    parser.add_argument("--new-rates", help="load rates of the changed RTL, which must load in the same cycles")
    parser.add_argument("--macro-liberty", nargs="+", default=[])
    parser.add_argument("--gate-count", type=int, default=49)
    parser.add_argument("--reference", default="sign-off")
    parser.add_argument("--port-unit", action="append", default=[], metavar="PREFIX=UNIT")
    arguments = parser.parse_args()

    lef = read_lef(arguments.lef)
    sequential_cells = read_sequential_cells(arguments.liberty)
    ports, instances = read_netlist(arguments.netlist, arguments.top)
    power = read_instances(arguments.instances)
    gate_counts = read_gate_log(arguments.gates)
    with open(arguments.report) as report:
        figures = json.load(report)["figures"]
    with open(arguments.limits, "rb") as limits:
        macro_estimates = tomllib.load(limits)["power"]["macro_mw"]

    # the report and the netlist must hold the same instances
    missing = sorted(set(instances) - set(power))
    extra = sorted(set(power) - set(instances))
    if missing or extra:
        fail(f"{len(missing)} netlist instances without power (first {missing[:3]}), "
             f"{len(extra)} reported instances not in the netlist (first {extra[:3]})")
    for name, (cell, _) in instances.items():
        if power[name][0] != cell:
            fail(f"{name} is {cell} in the netlist and {power[name][0]} in the power report")
        if cell not in lef:
            fail(f"no LEF view of {cell}")

    # drivers and loads of every net
    drivers = {}
    loads = collections.defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            loads[port].append(("port", port))
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            view = lef[cell]["pins"].get(pin)
            if view is None:
                fail(f"{cell} has no pin {pin} in its LEF view")
            if view["use"] in ("POWER", "GROUND"):
                continue
            for net in nets:
                if view["direction"] == "OUTPUT":
                    if net in drivers:
                        fail(f"net {net} has two drivers")
                    drivers[net] = (name, pin)
                elif view["direction"] == "INPUT":
                    loads[net].append((name, pin))
                else:
                    fail(f"pin {pin} of {cell} is {view['direction']}")

    output_nets = {}
    input_nets = {}
    for name, (cell, pins) in instances.items():
        views = lef[cell]["pins"]
        output_nets[name] = [net for pin, nets in pins.items() if views[pin]["direction"] == "OUTPUT" for net in nets]
        input_nets[name] = [net for pin, nets in pins.items()
                            if views[pin]["direction"] == "INPUT" and views[pin]["use"] not in ("POWER", "GROUND")
                            for net in nets]
    # kinds of instance
    macros = {name for name, (cell, _) in instances.items() if lef[cell]["class"] == "BLOCK"}
    # Spare gates have unconnected outputs, so they count to their own unit and not as fill.
    spares = {name for name in instances if re.match(r"spare_\d+_\d+_", name)}
    physical = {name for name in instances if name not in macros and name not in spares and not output_nets[name]}
    gates = {name for name, (cell, _) in instances.items() if cell.startswith("ICG")}
    registers = {name for name, (cell, _) in instances.items() if cell in sequential_cells and name not in gates}
    for name in physical:
        if power[name][4] != 0.0:
            fail(f"{name} ({instances[name][0]}) has no output and draws {power[name][4]} W")

    # clock network from the clock port, through buffers, inverters and gates up to the clock pins
    clock_nets = set()
    clock_sinks = collections.defaultdict(list)
    pending = ["clk"]
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in loads[net]:
            if name == "port":
                fail(f"the clock reaches the output port {pin}")
            if name in registers or name in macros:
                if pin.lower() != "clk":
                    fail(f"the clock reaches pin {pin} of {name}")
                clock_sinks[net].append(name)
            elif name in gates:
                if pin != "CLK":
                    fail(f"the clock reaches pin {pin} of gate {name}")
                clock_sinks[net].append(name)
                pending.extend(output_nets[name])
            else:
                pending.extend(output_nets[name])
    clock_cells = {name for name in instances
                   if name not in physical and name not in macros and output_nets[name]
                   and all(net in clock_nets for net in output_nets[name])}
    partial = {name for name in instances if name not in clock_cells and any(net in clock_nets for net in output_nets[name])}
    if partial:
        fail(f"{len(partial)} cells drive the clock and other nets (first {sorted(partial)[:3]})")

    # named instances take the unit of their name
    unit = {}
    for name in instances:
        if "." in name or name in spares:
            index = unit_of(name)
            if index is None:
                fail(f"no unit matches {name}")
            unit[name] = index
    for name in registers | gates | macros:
        if name not in unit:
            fail(f"{name} ({instances[name][0]}) has no hierarchical name")

    port_units = dict(PORT_UNITS)
    for entry in arguments.port_unit:
        prefix, _, name = entry.partition("=")
        if name not in UNIT_NAMES:
            fail(f"no unit {name} for the ports {prefix}_*")
        port_units[prefix] = name

    def port_unit(port):
        prefix = re.match(r"[a-z]+", port).group(0)
        return UNIT_NAMES.index(port_units[prefix]) if prefix in port_units else None

    # Clock-tree cells are split over the units of the clock pins that they reach, where a gate
    # counts once for its own unit, because the gate and its branch belong to that unit.
    share = {}
    sink_count = {}

    def clock_count(name):
        if name in sink_count:
            return sink_count[name]
        counts = [0] * len(UNITS)
        for net in output_nets[name]:
            for sink in clock_sinks[net]:
                counts[unit[sink]] += 1
            for load, _ in loads[net]:
                if load in clock_cells and load not in gates:
                    for index, count in enumerate(clock_count(load)):
                        counts[index] += count
        sink_count[name] = counts
        return counts

    sys.setrecursionlimit(100000)
    for name in clock_cells:
        if name in gates:
            share[name] = {unit[name]: 1.0}
            continue
        counts = clock_count(name)
        if sum(counts) == 0:
            fail(f"clock cell {name} reaches no clock pin")
        share[name] = {index: count / sum(counts) for index, count in enumerate(counts) if count}

    # Other unnamed cells take the unit of the registers, memories, gate enables and output ports
    # that their outputs reach through unnamed logic. Where those lie in several units, the units
    # of their start points decide, and where those are shared too the cell is split evenly over
    # the units that it reaches.
    logic = [name for name in instances
             if name not in unit and name not in clock_cells and name not in physical and name not in macros]
    logic_set = set(logic)

    def neighbours(name, forward):
        found = []
        if forward:
            for net in output_nets[name]:
                found.extend(("port", pin) if load == "port" else load for load, pin in loads[net])
        else:
            for net in input_nets[name]:
                if net in drivers:
                    driver, pin = drivers[net]
                    found.append(("port", pin) if driver == "port" else driver)
        return found

    def cone(name, forward, memo):
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            near = neighbours(current, forward)
            if not expanded:
                stack.append((current, True))
                stack.extend((other, False) for other in near
                             if isinstance(other, str) and other in logic_set and other not in memo)
                continue
            mask = 0
            for other in near:
                if isinstance(other, tuple):
                    index = port_unit(other[1])
                    if index is not None:
                        mask |= 1 << index
                elif other in logic_set:
                    mask |= memo.get(other, 0)
                elif other in unit:
                    mask |= 1 << unit[other]
            memo[current] = mask

    ends = {}
    starts = {}
    for name in logic:
        cone(name, True, ends)
        cone(name, False, starts)

    rules = collections.Counter()
    rule_power = collections.Counter()
    for name in logic:
        end_units = [index for index in range(len(UNITS)) if ends[name] >> index & 1]
        start_units = [index for index in range(len(UNITS)) if starts[name] >> index & 1]
        if len(end_units) == 1:
            share[name] = {end_units[0]: 1.0}
            rule = "end"
        elif len(start_units) == 1:
            share[name] = {start_units[0]: 1.0}
            rule = "start"
        elif end_units:
            share[name] = {index: 1.0 / len(end_units) for index in end_units}
            rule = "split"
        else:
            fail(f"{name} ({instances[name][0]}) reaches no register, memory or port of a unit")
        rules[rule] += 1
        rule_power[rule] += power[name][4]
    for name in instances:
        if name in unit and name not in share:
            share[name] = {unit[name]: 1.0}

    # group of each standard cell as the sign-off power report takes it
    def group(name):
        if name in macros:
            return "macro"
        if name in clock_cells:
            return "clock"
        if instances[name][0] in sequential_cells:
            return "sequential"
        return "combinational"

    table = collections.defaultdict(float)
    totals = collections.defaultdict(float)
    cells = collections.Counter()
    for name in instances:
        if name in physical:
            cells["physical"] += 1
            continue
        _, internal, switching, leakage, total = power[name]
        kind = group(name)
        totals[kind] += total
        totals["total"] += total
        if kind == "macro":
            totals["macro leakage"] += leakage
            continue
        totals["leakage"] += leakage
        parts = share[name]
        if abs(sum(parts.values()) - 1.0) > 1e-9:
            fail(f"the shares of {name} add up to {sum(parts.values())}")
        for index, part in parts.items():
            table[index, kind] += total * part
            table[index, "leakage"] += leakage * part
            cells[index] += part

    # the table against the sign-off figures
    std_total = sum(table[index, kind] for index in range(len(UNITS)) for kind in GROUPS)
    for kind in GROUPS:
        column = sum(table[index, kind] for index in range(len(UNITS)))
        if abs(column - totals[kind]) > 1e-12:
            fail(f"the units' {kind} power adds up to {column * 1e3:.4f} mW, the cells' to {totals[kind] * 1e3:.4f}")
    checks = []
    for kind in GROUPS + ["macro", "leakage", "total"]:
        figure = figures.get(SIGNOFF_FIGURES[kind])
        if figure is None:
            fail(f"the report of {arguments.reference} has no figure {SIGNOFF_FIGURES[kind]}")
        mine = totals[kind] * 1e3
        if kind == "leakage":
            mine = (totals["leakage"] + totals["macro leakage"]) * 1e3
        checks.append((kind, mine, figure))
    # The sign-off SRAM figure also holds the fixed power of each SRAM from the limits, which the
    # per-instance report leaves out. The same amount must then close the total.
    macro_fixed = figures[SIGNOFF_FIGURES["macro"]] - totals["macro"] * 1e3
    estimated = sum(macro_estimates[instances[name][0]] for name in macros)
    if abs(macro_fixed - estimated) > TOLERANCE_MW:
        fail(f"the SRAM power of {arguments.reference} exceeds the per-instance report by {macro_fixed:.4f} mW, "
             f"the limits' SRAM estimates add up to {estimated:.4f} mW")
    compared = []
    for kind, mine, figure in checks:
        if kind == "macro":
            continue
        if kind == "total":
            mine += macro_fixed
        if abs(mine - figure) > TOLERANCE_MW:
            fail(f"{kind} power {mine:.4f} mW against {figure:.4f} mW of {arguments.reference}")
        compared.append((kind, mine, figure))

    # gates: registers behind each, traced through clock buffers, and the share of cycles
    # The spare clock gates have no RTL instance, so no simulation counts them. Their flops count
    # as gated, in the spare unit.
    design_gates = gates - spares
    if set(gate_counts) != design_gates:
        fail(f"gates simulated and in the netlist differ: {sorted(set(gate_counts) ^ design_gates)[:4]}")
    cycle_totals = {counts[0] for counts in gate_counts.values()}
    if len(cycle_totals) != 1:
        fail(f"gates counted different numbers of cycles: {sorted(cycle_totals)}")
    gate_rows = []
    gated = set()
    gate_of = {}
    branch_cells = set()
    for gate in sorted(gates & spares):
        gated |= {load for net in output_nets[gate] for load, _ in loads[net] if load in registers}
    for gate in sorted(design_gates):
        behind = set()
        memories = set()
        branch = [gate]
        pending = list(output_nets[gate])
        while pending:
            net = pending.pop()
            for load, pin in loads[net]:
                if load in gates:
                    fail(f"gate {load} sits behind gate {gate}")
                if load in registers:
                    behind.add(load)
                elif load in macros and pin.lower() == "clk":
                    memories.add(load)
                elif load in clock_cells:
                    branch.append(load)
                    pending.extend(output_nets[load])
                else:
                    fail(f"gate {gate} drives {load} pin {pin}, which is no register, SRAM clock or clock buffer")
        if not behind and not memories:
            fail(f"no register or SRAM behind gate {gate}")
        gated |= behind
        gate_of.update((register, gate) for register in behind)
        branch_cells.update(branch)
        foreign = {unit[name] for name in behind | memories} - {unit[gate]}
        if foreign:
            fail(f"gate {gate} clocks registers of {[UNIT_NAMES[index] for index in foreign]}")
        cycles, edges, unknown = gate_counts[gate]
        if edges > cycles:
            fail(f"gate {gate} gave {edges} edges in {cycles} cycles")
        gate_rows.append({
            "gate": gate, "unit": UNIT_NAMES[unit[gate]], "registers": len(behind), "macros": len(memories),
            "cycles": cycles,
            "edges": edges, "unknown": unknown,
            "branch_mw": sum(power[name][4] for name in branch) * 1e3,
            "registers_mw": sum(power[name][4] for name in behind) * 1e3,
        })
    if len(gate_rows) != arguments.gate_count:
        fail(f"{len(gate_rows)} gates, not {arguments.gate_count}")

    # registers on the free clock
    free_registers = collections.Counter()
    free_power = collections.Counter()
    for name in registers - gated:
        free_registers[unit[name]] += 1
        free_power[unit[name]] += power[name][4]

    # register power by block of the hierarchy, two levels deep
    blocks = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name in registers:
        block = ".".join(name.split(".")[:2]) if name.count(".") > 1 else name.split(".")[0]
        entry = blocks[block]
        entry[0] += 1
        entry[2] += power[name][4]
        if name in gated:
            entry[1] += 1
        else:
            entry[3] += power[name][4]

    # outputs
    result = {
        "units": [{"unit": UNIT_NAMES[index], "cells": cells[index],
                   **{kind: table[index, kind] * 1e3 for kind in GROUPS + ["leakage"]}}
                  for index in range(len(UNITS))],
        "totals_mw": {kind: value * 1e3 for kind, value in totals.items()},
        "standard_cells_mw": std_total * 1e3,
        "signoff_mw": {kind: figure for kind, _, figure in checks},
        "free_registers": {UNIT_NAMES[index]: count for index, count in free_registers.items()},
        "free_registers_mw": {UNIT_NAMES[index]: value * 1e3 for index, value in free_power.items()},
        "macro_fixed_mw": macro_fixed,
        "physical_cells": cells["physical"],
        "rules": {rule: {"cells": rules[rule], "mw": rule_power[rule] * 1e3} for rule in rules},
        "clock_split": sum(1 for name in clock_cells if len(share[name]) > 1),
        "clock_split_mw": sum(power[name][4] for name in clock_cells if len(share[name]) > 1) * 1e3,
        "gates": gate_rows,
        "register_blocks": {block: {"registers": entry[0], "gated": entry[1], "mw": entry[2] * 1e3,
                                    "free_mw": entry[3] * 1e3} for block, entry in blocks.items()},
    }
    with open(f"{arguments.out}/power_units.json", "w") as output:
        json.dump(result, output, indent=1)

    with open(f"{arguments.out}/power_units.txt", "w") as output:
        heading = f"{'unit':28s} {'cells':>9s} {'sequential':>11s} {'clock':>8s} {'comb':>8s} {'total':>8s} {'leakage':>8s}"
        print(heading, file=output)
        for row in result["units"]:
            total = row["sequential"] + row["clock"] + row["combinational"]
            print(f"{row['unit']:28s} {row['cells']:9.1f} {row['sequential']:11.2f} {row['clock']:8.2f} "
                  f"{row['combinational']:8.2f} {total:8.2f} {row['leakage']:8.3f}", file=output)
        print(f"{'standard cells':28s} {sum(cells[index] for index in range(len(UNITS))):9.1f} "
              f"{totals['sequential'] * 1e3:11.2f} {totals['clock'] * 1e3:8.2f} {totals['combinational'] * 1e3:8.2f} "
              f"{std_total * 1e3:8.2f} {totals['leakage'] * 1e3:8.3f}", file=output)
        print("", file=output)
        for kind, mine, figure in compared:
            print(f"{kind}: {mine:.3f} mW here, {figure:.3f} mW in {arguments.reference}", file=output)
        print(f"SRAMs: {totals['macro'] * 1e3:.3f} mW in the per-instance report (leakage "
              f"{totals['macro leakage'] * 1e3:.3f} mW), {macro_fixed:.3f} mW more in {arguments.reference}, "
              f"{estimated:.3f} mW by the limits' estimates, {figures[SIGNOFF_FIGURES['macro']]:.3f} mW in all",
              file=output)
        print(f"physical cells without outputs: {cells['physical']}, all at 0 W", file=output)
        for rule in ("end", "start", "split"):
            print(f"logic cells by rule {rule}: {rules[rule]}, {rule_power[rule] * 1e3:.3f} mW", file=output)
        print(f"clock cells split over units: {result['clock_split']}, {result['clock_split_mw']:.3f} mW", file=output)
        for index in range(len(UNITS)):
            registers_here = sum(1 for name in registers if unit[name] == index)
            print(f"{UNIT_NAMES[index]}: {registers_here} registers, {free_registers[index]} on the free clock "
                  f"drawing {free_power[index] * 1e3:.3f} mW", file=output)
        print("", file=output)
        print(f"{'registers of':36s} {'count':>6s} {'gated':>6s} {'mW':>7s} {'free mW':>8s}", file=output)
        for block, entry in sorted(blocks.items(), key=lambda item: -item[1][2]):
            print(f"{block:36s} {entry[0]:6d} {entry[1]:6d} {entry[2] * 1e3:7.3f} {entry[3] * 1e3:8.3f}", file=output)
        print("", file=output)
        print(f"{'gate':60s} {'unit':26s} {'registers':>9s} {'macros':>6s} {'edges':>7s} {'cycles':>7s} {'share':>7s} "
              f"{'branch':>7s} {'regs':>7s}", file=output)
        for row in gate_rows:
            print(f"{row['gate']:60s} {row['unit']:26s} {row['registers']:9d} {row['macros']:6d} {row['edges']:7d} {row['cycles']:7d} "
                  f"{100.0 * row['edges'] / row['cycles']:6.1f}% {row['branch_mw']:7.3f} {row['registers_mw']:7.3f}",
                  file=output)
    print(open(f"{arguments.out}/power_units.txt").read(), end="")

    if arguments.rates:
        plan = plan_savings(arguments, instances, power, registers, gates, macros, gated, gate_of, clock_cells,
                            clock_sinks, output_nets, branch_cells, gate_rows, figures, totals, std_total)
        with open(f"{arguments.out}/power_plan.json", "w") as output:
            json.dump(plan, output, indent=1)
        print(open(f"{arguments.out}/power_plan.txt").read(), end="")
    print("POWER-UNITS PASS")


if __name__ == "__main__":
    main()
