#!/usr/bin/env python3
# usage: scripts/activity_pins.py NETLIST ACTIVITY SCOPE COPY
# The simulator writes the activity of a flat netlist by net, and the timer
# takes it only by instance pin, so each pin gets the figures of its net.

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_units import read_netlist  # noqa: E402

TOKEN = re.compile(r'\(|\)|"[^"]*"|[^\s()"]+')
TIMER_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$\[\]\\.]*$")
STATES = ("T0", "T1", "TX", "TC")


def fail(message):
    print(f"activity-pins: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def parse(text):
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                fail("unbalanced parentheses in the activity file")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        fail("unbalanced parentheses in the activity file")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def timer_name(name):
    escaped = re.sub(r"([\[\]])", r"\\\1", name)
    if not TIMER_NAME.match(escaped):
        fail(f"name {name} cannot be written for the timer")
    return escaped


def main():
    netlist, activity, scope, copy = sys.argv[1:5]
    ports, instances = read_netlist(netlist, "colobus_me")

    tree = parse(open(activity).read())
    if not tree or tree[0] != "SAIFILE":
        fail(f"{activity} is no activity file")
    header = [entry for entry in tree[1:] if entry and entry[0] != "INSTANCE"]
    durations = [entry for entry in header if entry[0] == "DURATION"]
    if len(durations) != 1 or not durations[0][1].isdigit() or int(durations[0][1]) == 0:
        fail("the activity file gives no duration")

    # the scope's own nets
    level = tree
    for name in scope.split("/"):
        found = [entry for entry in level[1:] if isinstance(entry, list) and entry[:2] == ["INSTANCE", name]]
        if len(found) != 1:
            fail(f"no instance {name} of scope {scope} in {activity}")
        level = found[0]
    nets = {}
    for entry in level[2:]:
        if entry[0] != "NET":
            continue
        for net in entry[1:]:
            figures = {}
            for state in net[1:]:
                if len(state) != 2 or state[0] not in STATES + ("TZ", "TB", "IG") or not state[1].isdigit():
                    fail(f"unparsed figure {state} of net {net[0]}")
                figures[state[0]] = state[1]
            if any(state not in figures for state in STATES):
                fail(f"net {net[0]} lacks one of {STATES}")
            nets[unescape(net[0])] = figures
    if not nets:
        fail(f"no nets in scope {scope}")

    def line(pin, net):
        figures = nets.get(net)
        if figures is None:
            missing.append(net)
            return ""
        states = " ".join(f"({state} {figures[state]})" for state in STATES)
        return f"({timer_name(pin)} {states})\n"

    missing = []
    pins = 0
    output = ["(SAIFILE\n"]
    for entry in header:
        values = " ".join(value if isinstance(value, str) else " ".join(value) for value in entry[1:])
        output.append(f"({entry[0]} {values})\n")
    for name in scope.split("/"):
        output.append(f"(INSTANCE {name}\n")
    output.append("(NET\n")
    for port in sorted(ports):
        output.append(line(port, port))
        pins += 1
    output.append(")\n")
    for name in sorted(instances):
        cell, connections = instances[name]
        output.append(f"(INSTANCE {timer_name(name)}\n(NET\n")
        for pin, connected in sorted(connections.items()):
            if len(connected) == 1:
                output.append(line(pin, connected[0]))
            else:
                for offset, net in enumerate(connected):
                    output.append(line(f"{pin}[{len(connected) - 1 - offset}]", net))
            pins += len(connected)
        output.append(")\n)\n")
    output.append(")\n" * (len(scope.split("/")) + 1))

    if missing:
        fail(f"{len(missing)} pins sit on nets without activity (first {sorted(set(missing))[:3]})")
    with open(copy, "w") as saif:
        saif.write("".join(output))
    print(f"activity-pins: {pins} pins of {len(instances)} instances and {len(ports)} ports from {len(nets)} nets, "
          f"duration {durations[0][1]}")


if __name__ == "__main__":
    main()
