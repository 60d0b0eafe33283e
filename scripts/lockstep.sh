#!/bin/bash
# usage: SIMULATE=... [LOCKSTEP_PLUSARGS=...] scripts/lockstep.sh RTL_FOLDER RELEASE_RTL OUT JOBS
set -u
cd "$(dirname "$0")/.."
rtl=$1
release=$2
out=$3
jobs=$4
if [ -z "${SIMULATE:-}" ]; then
    echo "lockstep: no simulator command, run it as make lockstep"
    exit 1
fi
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status

# the design from RTL_FOLDER, release 2.0, the design's own bench and the lockstep check
python3 - "$rtl" "$release" design.json > "$out/files.f" <<'PYTHON' || exit 1
import json
import sys

design = json.load(open(sys.argv[3]))
for path in design["files"]:
    print(sys.argv[1] + "/" + path.rsplit("/", 1)[1])
print(sys.argv[2])
print("\n".join(design["bench"]["files"]))
PYTHON
ls tb/cells/*.sv tb/macros/*.sv >> "$out/files.f"
echo tb/lockstep.sv >> "$out/files.f"

mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' design.json)
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' design.json)
if [ ${#runs[@]} -eq 0 ]; then
    echo "LOCKSTEP FAIL: design.json lists no bench run"
    exit 1
fi

for plusargs in "${runs[@]}"; do
    while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    # a hung run is stopped after 15 minutes
    (
        timeout 900 $SIMULATE "$out/files.f" $plusargs +period_ns=$period ${LOCKSTEP_PLUSARGS:-} > "$out/$name.log" 2>&1
        echo $? > "$out/$name.status"
    ) &
done
wait

failed=0
total=0
full=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$out/$name.log"
    status=$(cat "$out/$name.status" 2>/dev/null || echo none)
    line=$(grep -s -E '^LOCKSTEP (PASS|FAIL) ' "$log" | tail -1)
    compared=$(echo "$line" | sed -n 's/^LOCKSTEP PASS \([0-9]*\) cycles compared from cycle [0-9]* \(in full\|to cycle [0-9]*, .*\)$/\1/p')
    span=$(echo "$line" | sed -n 's/^LOCKSTEP PASS [0-9]* cycles compared from cycle [0-9]* \(in full\|to cycle [0-9]*, .*\)$/\1/p')
    cycles=$(sed -n 's/^RUN .*: [0-9]* blocks, \([0-9]*\) cycles, .*$/\1/p' "$log" | tail -1)
    pairs=$(sed -n 's/^LOCKSTEP MAP \([0-9]*\) pairs and [0-9]* crossings from .*$/\1/p' "$log" | tail -1)
    crossings=$(sed -n 's/^LOCKSTEP MAP [0-9]* pairs and \([0-9]*\) crossings from .*$/\1/p' "$log" | tail -1)
    mapping=$(sed -n 's/^LOCKSTEP RESET VALUE //p' "$log" | tail -1)
    if [ "$status" = 0 ] && [ -n "$compared" ] && [ "$compared" -gt 0 ] && [ -n "$pairs" ] && [ -n "$mapping" ] &&
        grep -q '^BENCH PASS$' "$log" && ! grep -q '^BENCH FAIL$' "$log"; then
        total=$((total + compared))
        [ "$span" = "in full" ] && full=$((full + 1))
        echo "PASS $name: $compared of $cycles cycles compared $span, $pairs map pairs, $crossings crossings, $mapping"
    else
        failed=$((failed + 1))
        verdict=$(grep -s -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
        echo "FAIL $name: simulator exit $status, ${verdict:-no bench verdict}, ${line:-no LOCKSTEP line}, ${pairs:-no} map pairs, see $log"
        grep -s -m 1 '^LOCKSTEP MISMATCH' "$log" | sed 's/^/    /'
        grep -s -m 1 '^LOCKSTEP IDLE DATA' "$log" | sed 's/^/    /'
        grep -s -m 1 '^stopped:' "$log" | sed 's/^/    /'
    fi
    grep -s '^LOCKSTEP CROSSING' "$log" | sed 's/^/    /'
done

if [ $failed -ne 0 ]; then
    echo "LOCKSTEP FAIL: $failed of ${#runs[@]} runs failed"
    exit 1
fi
echo "LOCKSTEP PASS: ${#runs[@]} runs, $full of them in full, $total cycles compared"
