#!/usr/bin/env python3
# usage: scripts/extra_case.py RUN LOG
# the figure of a workload or steady run of the testbench against its limit, one line
import re
import sys

run, log = sys.argv[1], sys.argv[2]
text = open(log).read()


def figure(name):
    found = re.findall(rf"^FIGURE {name} (\d+)$", text, re.M)
    return int(found[-1]) if found else None


if run == "workload":
    found = re.findall(r"^workload: (\d+) blocks in (\d+) cycles from the first stream beat", text, re.M)
    if not found:
        print("FAIL no workload line")
        sys.exit(1)
    blocks, cycles = map(int, found[-1])
    mean = cycles / blocks
    verdict = "PASS" if mean <= 1528 else "FAIL"
    print(f"{verdict} {mean:.1f} cycles a block against 1528")
elif run == "steady":
    interval = figure("steady_interval")
    lanes = figure("fine_lanes")
    if interval is None or not lanes:
        print("FAIL no steady_interval or fine_lanes figure")
        sys.exit(1)
    limit = 4624 // lanes + 64
    verdict = "PASS" if interval <= limit else "FAIL"
    print(f"{verdict} steady interval {interval} cycles against {limit}")
else:
    print(f"FAIL no limit for test={run}")
    sys.exit(1)
