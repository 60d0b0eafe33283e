#!/bin/bash
# usage: scripts/four_state_check.sh [RTL_FOLDER]
set -u
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${FOUR_STATE_OUT:-build/four_state}
mkdir -p "$out"

# the simulator command comes from make (target four-state)
sim=${FOUR_STATE:-}
if [ -z "$sim" ]; then
    echo "four-state: no simulator command, run it as make four-state"
    exit 1
fi

# design sources, cell and macro models, then the testbench
files="$out/files.f"
python3 - "$rtl" > "$files" <<'PYTHON'
import json
import pathlib
import sys

design = json.load(open("design.json"))
rtl = pathlib.Path(sys.argv[1]).resolve()
for name in design["files"]:
    path = pathlib.Path(name)
    print(rtl / path.relative_to("rtl") if path.parts[0] == "rtl" else path.resolve())
for model in sorted(pathlib.Path("tb/cells").glob("*.sv")) + sorted(pathlib.Path("tb/macros").glob("*.sv")):
    print(model.resolve())
for name in design["bench"]["files"]:
    print(pathlib.Path(name).resolve())
PYTHON

# power-up from unknown registers, a reset in mid-packet during a stall, and resets while
# idle and in each cycle before a result
runs=("+test=config" "+test=reset_packet +seed=3" "+test=reset_idle")

failed=0
for args in "${runs[@]}"; do
    log="$out/$(echo "$args" | tr -d '+' | tr ' =' '_-').log"
    $sim "$files" $args > "$log" 2>&1
    status=$?
    unknown=$(grep -c "unknown control output" "$log")
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
    if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ "$unknown" -ne 0 ]; then
        failed=1
        echo "FAIL $args: exit $status, ${verdict:-no verdict}, unknown control output reported $unknown times ($log)"
        grep -m 3 -i "error" "$log" | sed 's/^/    /'
    else
        echo "PASS $args ($log)"
    fi
done

if [ $failed -ne 0 ]; then
    echo "FOUR-STATE FAIL"
    exit 1
fi
echo "FOUR-STATE PASS"
