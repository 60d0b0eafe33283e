#!/usr/bin/env python3
# usage: scripts/drop_port.py NETLIST COPY PORT
# The copy lacks the output PORT, whose net stays behind as a wire.

import re
import sys

source, copy, port = sys.argv[1:4]

text = open(source).read()
header, end, body = text.partition(");")
header = re.sub(r",\s*" + port + r"\b", "", header)
header = re.sub(r"\b" + port + r"\s*,\s*", "", header)
declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + port + r"\s*;", re.M)
body, count = declaration.subn(r"\1wire\2 " + port + ";", body, count=1)
if count != 1:
    sys.exit(f"{source}: no output {port}")
open(copy, "w").write(header + end + body)
