#!/bin/bash
# usage: POWER_ARGS=... scripts/power_units_negative.sh NETLIST SIGNOFF_FOLDER GATE_LOG OUT
set -u
cd "$(dirname "$0")/.."
netlist=$1
signoff=$2
gates=$3
out=$4
cases=tests/cases/power_units
mkdir -p "$out"

# broken inputs
cat "$signoff/power/instances.tsv" $cases/extra_instance.tsv > "$out/instances.tsv"
grep -v -F -f $cases/dropped_gate.txt "$gates" > "$out/gates.log"
python3 - "$netlist" "$signoff/power/instances.tsv" $cases/renamed_block.tsv "$out" <<'PYTHON'
import sys

old, new = open(sys.argv[3]).read().rstrip("\n").split("\t")
for source, target in ((sys.argv[1], "renamed.v"), (sys.argv[2], "renamed.tsv")):
    text = open(source).read()
    open(f"{sys.argv[4]}/{target}", "w").write(text.replace(old, new))
PYTHON
python3 - "$signoff/report.json" $cases/report_offset.json "$out/report.json" <<'PYTHON'
import json
import sys

report = json.load(open(sys.argv[1]))
for name, offset in json.load(open(sys.argv[2])).items():
    report["figures"][name] += offset
json.dump(report, open(sys.argv[3], "w"))
PYTHON

runs=(
    "extra-instance|--instances $out/instances.tsv --gates $gates|reported instances not in the netlist"
    "dropped-gate|--gates $out/gates.log|gates simulated and in the netlist differ"
    "report-offset|--report $out/report.json --gates $gates|sequential power"
    "unknown-unit|--netlist $out/renamed.v --instances $out/renamed.tsv --gates $gates|no unit matches"
)

failed=0
for run in "${runs[@]}"; do
    IFS='|' read -r name args expected <<< "$run"
    log="$out/$name.log"
    # the later option wins, so the broken input replaces the real one
    python3 scripts/power_units.py $POWER_ARGS $args --out "$out" > "$log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -q -F "$expected" "$log"; then
        echo "PASS $name fails as it must: $(grep -F "$expected" "$log")"
    else
        failed=1
        echo "FAIL $name: exit $status, no '$expected' in $log"
    fi
done

if [ $failed -ne 0 ]; then
    echo "POWER-UNITS-NEGATIVE FAIL"
    exit 1
fi
echo "POWER-UNITS-NEGATIVE PASS"
