#!/usr/bin/env python3
"""The flow's setup slack at SS against sign-off's, endpoint by endpoint, on one layout.

usage: setup_compare.py FLOW_ENDS SIGNOFF_STA_TSV [--under PS]

FLOW_ENDS holds 'slack<TAB>pin' lines in ps from scripts/setup_paths.tcl; SIGNOFF_STA_TSV is the
sign-off command's timing/func/SS/sta.tsv of the same layout, whose 'slack max setup' and 'output setup' rows give
each endpoint's slack in ns. For the endpoints under the bound in either, it prints how far the
flow reads each better than sign-off (flow minus sign-off), the largest and the percentiles, so
that a setup guard can be set from it. Exits 1 on an unparsed line or on an endpoint that the
flow lists and sign-off does not time, and 2 on a file that can't be read.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow")
    parser.add_argument("signoff")
    parser.add_argument("--under", type=float, default=30.0, help="ps; endpoints under it in either timer")
    args = parser.parse_args()
    try:
        flow_lines = open(args.flow).read().splitlines()
        signoff_lines = open(args.signoff).read().splitlines()
    except OSError as error:
        print(f"setup-compare: can't run: {error}")
        return 2
    flow = {}
    for number, line in enumerate(flow_lines, 1):
        fields = line.split("\t")
        try:
            flow[fields[1]] = float(fields[0])
        except (IndexError, ValueError):
            print(f"setup-compare: {args.flow}:{number}: unparsed line: {line}")
            return 1
    signoff = {}
    for number, line in enumerate(signoff_lines, 1):
        if not (line.startswith("slack\tmax\tsetup\t") or line.startswith("slack\tmax\toutput setup\t")):
            continue
        fields = line.split("\t")
        try:
            signoff[fields[5]] = float(fields[4]) * 1000.0
        except (IndexError, ValueError):
            print(f"setup-compare: {args.signoff}:{number}: unparsed line: {line[:200]}")
            return 1
    if not signoff:
        print(f"setup-compare: {args.signoff}: no setup rows")
        return 1
    missing = [pin for pin in flow if pin not in signoff]
    if missing:
        print(f"setup-compare: {len(missing)} flow endpoints that sign-off does not time, first {missing[0]}")
        return 1
    # endpoints under the bound in either timer; those the flow did not list lie over its own bound
    pins = [pin for pin in signoff if signoff[pin] < args.under and pin in flow]
    pins += [pin for pin in flow if flow[pin] < args.under and signoff[pin] >= args.under]
    unlisted = [pin for pin in signoff if signoff[pin] < args.under and pin not in flow]
    if unlisted:
        print(f"setup-compare: {len(unlisted)} endpoints under {args.under} ps at sign-off that the flow did not "
              f"list, first {unlisted[0]} at {signoff[unlisted[0]]:.1f} ps; list more with SETUP_UNDER")
        return 1
    if not pins:
        print(f"setup-compare: no endpoint under {args.under} ps")
        return 1
    differences = sorted(flow[pin] - signoff[pin] for pin in pins)
    count = len(differences)

    def share(fraction):
        return differences[min(count - 1, int(fraction * count))]

    worst_pin = max(pins, key=lambda pin: flow[pin] - signoff[pin])
    print(f"endpoints under {args.under:g} ps in either timer: {count}")
    print(f"flow minus sign-off: least {differences[0]:+.1f} ps, median {share(0.5):+.1f} ps, "
          f"99th percentile {share(0.99):+.1f} ps, largest {differences[-1]:+.1f} ps")
    print(f"largest at {worst_pin}: flow {flow[worst_pin]:.1f} ps, sign-off {signoff[worst_pin]:.1f} ps")
    print(f"worst slack: flow {min(flow.values()):.1f} ps, sign-off {min(signoff.values()):.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
