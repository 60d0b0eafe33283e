#!/usr/bin/env python3
import argparse
import collections
import re
import sys

PREFIX = "colobus_me_tb.dut."
RATE = re.compile(r"RATE (\S+) (\S+) registers (\d+) on (\S+) cycles (\d+) loads (\d+)$")
GATE = re.compile(r"GATE (\S+) cycles (\d+) edges (\d+) unknown (\d+)$")

# groups that every run must report, with their number of instances
EXPECTED = {
    ("read_data", "read_pending"): 14,
    ("u_macro", "ce_in"): 14,
    ("head+tail", "push|pop"): 5,
    ("head+tail", "in_valid|count!=0"): 5,
    ("record_*", "block_take"): 1,
    ("fine_*[0]", "start_taken&start_parity==0"): 1,
    ("fine_*[1]", "start_taken&start_parity==1"): 1,
    ("held_*", "beat_decimate"): 1,
    ("pair_*", "pair_valid"): 1,
    ("pair_*", "held_decimate"): 1,
    ("sum_*", "sum_valid"): 1,
    ("sum_*", "pair_valid"): 1,
    ("moved_*", "moved_valid"): 1,
    ("moved_*", "sum_valid"): 1,
    ("done_*", "moved_valid"): 1,
    ("accumulator", "moved_valid"): 1,
    ("done_*", "row_done"): 1,
    ("macro_write_data", "row_done"): 1,
    ("spare_data", "!spare_valid"): 4,
    ("spare_data", "in_fire&!spare_valid"): 4,
    ("out_data", "out_free"): 4,
    ("window_a+window_b", "window_advance"): 4,
    ("current_a+current_b", "current_load"): 4,
    ("bank_write_data+write_address", "head_valid"): 3,
    ("reset_search", "reset_search"): 1,
}


def fail(message):
    print(f"load-rates: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_rates(path):
    rates = []
    gates = {}
    passed = False
    with open(path) as log:
        for number, line in enumerate(log, 1):
            line = line.strip()
            if line.startswith("BENCH FAIL"):
                fail(f"the workload run failed ({path} line {number})")
            if line == "BENCH PASS":
                passed = True
            if line.startswith("RATE"):
                match = RATE.match(line)
                if not match:
                    fail(f"unparsed line {number} in {path}: {line}")
                path_name, group, registers, condition, cycles, loads = match.groups()
                if not path_name.startswith(PREFIX):
                    fail(f"line {number}: {path_name} is not inside the design")
                instance = path_name[len(PREFIX):].rsplit(".", 1)[0]
                rates.append({"instance": instance, "group": group, "registers": int(registers),
                              "condition": condition, "cycles": int(cycles), "loads": int(loads)})
            elif line.startswith("GATE"):
                match = GATE.match(line)
                if not match or not match.group(1).startswith(PREFIX) or not match.group(1).endswith(".u_cell.u_activity"):
                    fail(f"unparsed line {number} in {path}: {line}")
                name = match.group(1)[len(PREFIX):-len(".u_cell.u_activity")]
                gates[name] = tuple(int(value) for value in match.group(2, 3, 4))
    if not passed:
        fail(f"no BENCH PASS in {path}")
    if not rates:
        fail(f"no load counts in {path}")
    if not gates:
        fail(f"no gate counts in {path}")
    cycles = {row["cycles"] for row in rates} | {counts[0] for counts in gates.values()}
    if len(cycles) != 1:
        fail(f"the monitors counted different numbers of cycles: {sorted(cycles)}")
    for row in rates:
        if row["loads"] > row["cycles"]:
            fail(f"{row['instance']} {row['group']} loads in {row['loads']} of {row['cycles']} cycles")
    for name, (total, edges, _) in gates.items():
        if edges > total:
            fail(f"gate {name} gave {edges} edges in {total} cycles")
    seen = collections.Counter((row["group"], row["condition"]) for row in rates)
    for key, count in EXPECTED.items():
        if seen[key] != count:
            fail(f"{seen[key]} instances report {key[0]} on {key[1]}, not {count}")
    for row in rates:
        if row["registers"] == 0 and row["group"] not in ("u_macro", "reset_port", "reset_refill", "reset_search"):
            fail(f"{row['instance']} {row['group']} has no registers")
    return rates, gates, cycles.pop()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    arguments = parser.parse_args()
    rates, gates, cycles = read_rates(arguments.log)

    print(f"{'instance':44s} {'group':36s} {'registers':>9s} {'on':34s} {'loads':>7s} {'rate':>7s}")
    for row in rates:
        print(f"{row['instance']:44s} {row['group']:36s} {row['registers']:9d} {row['condition']:34s} "
              f"{row['loads']:7d} {100.0 * row['loads'] / cycles:6.2f}%")
    print("")
    print(f"{'gate':56s} {'edges':>7s} {'share':>7s}")
    for name, (_, edges, _) in sorted(gates.items()):
        print(f"{name:56s} {edges:7d} {100.0 * edges / cycles:6.2f}%")
    print("")
    print(f"cycles {cycles}, {len(rates)} groups, {len(gates)} gates")
    print("LOAD-RATES PASS")


if __name__ == "__main__":
    main()
