#!/bin/bash
# usage: scripts/four_state_netlist.sh NETLIST SOURCE OUT [RUN...]
# SOURCE is the folder whose design.json names the bench and package (. for the checkout),
# and each RUN one quoted set of plusargs.
set -u
cd "$(dirname "$0")/.."

netlist=$1
source=$2
out=$3
shift 3

# the simulator command and the kit's cell models come from make (target four-state-netlist)
sim=${FOUR_STATE_NETLIST:-}
models=${FOUR_STATE_MODELS:-}
jobs=${FOUR_STATE_JOBS:-2}
limit=${FOUR_STATE_SECONDS:-1800}
if [ -z "$sim" ] || [ -z "$models" ]; then
    echo "four-state netlist: no simulator command or cell models, run it from make (target four-state-netlist)"
    exit 1
fi
for file in "$netlist" "$source/design.json" $models; do
    if [ ! -s "$file" ]; then
        echo "four-state netlist: $file is missing or empty"
        exit 1
    fi
done

rm -rf "$out"
mkdir -p "$out/models"

# The bench models some cells itself (the clock gate that its monitors bind to), so those
# modules are cut out of copies of the kit's models.
python3 - "$out/models" "$source" $models <<'PYTHON' || exit 1
import pathlib
import re
import sys

out = pathlib.Path(sys.argv[1])
source = pathlib.Path(sys.argv[2])
own = set()
for path in sorted((source / "tb/cells").glob("*.sv")):
    own.update(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))
block = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b[^\n]*\n?", re.M | re.S)
cut = set()

def keep(match):
    if match.group(1) in own:
        cut.add(match.group(1))
        return ""
    return match.group(0)

for number, name in enumerate(sys.argv[3:]):
    kept = block.sub(keep, pathlib.Path(name).read_text())
    copy = out / f"{number:02d}_{pathlib.Path(name).name}"
    copy.write_text(kept)
missing = own - cut
if missing:
    sys.exit(f"four-state netlist: the kit has no model of {', '.join(sorted(missing))}")
PYTHON

# netlist with every threshold flavour under the regular cell's name
flops=$(python3 scripts/scan_netlist.py "$netlist" "$out/netlist.v") || exit 1
echo "four-state netlist: $netlist, $flops scan flops, bench of $source/design.json"

# cell and macro models, the netlist, then the package and bench of the source
files="$out/files.f"
{
    ls "$out"/models/*
    ls "$source"/tb/cells/*.sv "$source"/tb/macros/*.sv
    echo "$out/netlist.v"
    python3 - "$source/design.json" <<'PYTHON'
import json
import sys

design = json.load(open(sys.argv[1]))
for name in design["files"]:
    if name.endswith("_pkg.sv"):
        print(name)
for name in design["bench"]["files"]:
    print(name)
PYTHON
} > "$files" || exit 1

# power-up from unknown registers, a reset in mid-packet during a stall, and resets while
# idle and in each cycle before a result
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    runs=("+test=config" "+test=reset_packet +seed=3" "+test=reset_idle")
fi

simulate() {
    local args=$1
    local log=$2
    local start=$SECONDS
    timeout "$limit" $sim "$files" $args > "$log" 2>&1
    echo "$? $((SECONDS - start))" > "$log.status"
}

# Two runs go at a time, each with the simulator's own thread limit. A run that outlives
# its time limit ends with exit 124 and fails.
for args in "${runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    simulate "$args" "$out/$(echo "$args" | tr -d '+' | tr ' =' '_-').log" &
done
wait

failed=0
for args in "${runs[@]}"; do
    log="$out/$(echo "$args" | tr -d '+' | tr ' =' '_-').log"
    read -r status seconds < "$log.status" || { status=none; seconds=0; }
    unknown=$(grep -c "unknown control output" "$log")
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
    if grep -q "^BENCH FAIL" "$log"; then
        verdict="BENCH FAIL"
    fi
    if [ "$status" != 0 ] || [ "$verdict" != "BENCH PASS" ] || [ "$unknown" -ne 0 ]; then
        failed=1
        echo "FAIL $args: exit $status, ${verdict:-no verdict}, unknown control output reported $unknown times, $seconds s ($log)"
        grep -m 3 -i "error" "$log" | sed 's/^/    /'
    else
        echo "PASS $args: $seconds s ($log)"
    fi
done

if [ $failed -ne 0 ]; then
    echo "FOUR-STATE NETLIST FAIL"
    exit 1
fi
echo "FOUR-STATE NETLIST PASS"
