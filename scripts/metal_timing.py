#!/usr/bin/env python3
"""Slack of the metal change's touched pins, before and after, at both corners."""
import argparse
import sys

LAYOUTS = ("7_eco", "8_metal")
CORNERS = ("slow", "fast")


def read(path):
    pins = {}
    worst = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            name, setup, hold = fields
            if setup == "absent" and hold == "absent":
                value = None
            else:
                try:
                    value = (float(setup), float(hold))
                except ValueError:
                    sys.exit(f"{path}:{number}: unparsed slack: {line.rstrip()}")
            if name == "worst":
                worst = value
            else:
                pins[name] = value
    if worst is None:
        sys.exit(f"{path}: no worst slack line")
    return pins, worst


def cell(value, index):
    if value is None or abs(value[index]) == float("inf"):
        return "--"
    return f"{value[index]:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()

    reports = {}
    for layout in LAYOUTS:
        for corner in CORNERS:
            reports[layout, corner] = read(f"{args.folder}/metal_timing_{layout}_{corner}.txt")

    pins = list(reports["8_metal", "slow"][0])
    failures = []
    print(f"{'pin':58} {'SS setup':>15} {'SS hold':>15} {'FF setup':>15} {'FF hold':>15}")
    for pin in pins:
        columns = []
        for corner in CORNERS:
            for index in (0, 1):
                before = reports["7_eco", corner][0].get(pin)
                after = reports["8_metal", corner][0].get(pin)
                if after is None:
                    failures.append(f"{pin} is not timed after the change at {corner}")
                elif after[index] < 0:
                    failures.append(f"{pin} {('setup', 'hold')[index]} {after[index]:.1f} ps at {corner}")
                columns.append(f"{cell(before, index):>7}/{cell(after, index):<7}")
        print(f"{pin:58} " + " ".join(columns))
    for corner in CORNERS:
        before = reports["7_eco", corner][1]
        after = reports["8_metal", corner][1]
        print(f"worst at {corner}: setup {before[0]:.1f} -> {after[0]:.1f} ps, hold {before[1]:.1f} -> {after[1]:.1f} ps")
        if after[0] < 0 or after[1] < 0:
            failures.append(f"worst slack after the change at {corner}")
    for failure in failures:
        print(f"MISS {failure}")
    print(f"metal timing: {len(pins)} pins, {len(failures)} misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
