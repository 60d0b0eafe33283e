#!/usr/bin/env python3
# usage: scripts/scan_netlist.py NETLIST COPY
# Writes a copy for simulation and prints the number of scan flops.

import re
import sys

source, copy = sys.argv[1:3]

# the kit models only the regular threshold, so the low and super-low twins,
# which have the same function, take its names
cell = re.compile(r"^(\s*[A-Za-z0-9]+_ASAP7_75t_)(?:L|SL)(\s)", re.M)
scan_flop = re.compile(r"^\s*SDF[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\s", re.M)

text = open(source).read()
open(copy, "w").write(cell.sub(r"\1R\2", text))
print(len(scan_flop.findall(text)))
