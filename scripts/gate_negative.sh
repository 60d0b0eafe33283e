#!/bin/bash
# gate_negative.sh SED_CASE RTL_FILE OUT_DIR EXPECTED_PATTERN PLUSARGS...
# Runs the gating bench on a copy of the RTL with one file changed by SED_CASE, and passes only
# when the run fails with a line matching EXPECTED_PATTERN. SIMULATE_BENCH comes from make.
set -eu -o pipefail
case_file=$1
target=$2
out=$3
pattern=$4
shift 4

rm -rf "$out"
mkdir -p "$out/rtl"
files=$(python3 -c 'import json; d=json.load(open("design.json")); print(" ".join(d["files"]))')
bench=$(python3 -c 'import json; d=json.load(open("design.json")); print(" ".join(d["bench"]["files"]))')
for file in $files; do
    cp "$file" "$out/rtl/"
done
sed -f "$case_file" "$target" > "$out/rtl/$(basename "$target")"
if cmp -s "$target" "$out/rtl/$(basename "$target")"; then
    echo "gate-negative: $case_file changed nothing in $target"
    exit 1
fi
diff "$target" "$out/rtl/$(basename "$target")" || true

{
    for file in $files; do
        echo "$out/rtl/$(basename "$file")"
    done
    printf '%s\n' $bench tb/cells/*.sv tb/macros/*.sv tb/gate_check.sv tb/stall_gate_binds.sv tb/stall_monitor.sv
} > "$out/files.f"

status=0
$SIMULATE_BENCH "$out/files.f" "$@" > "$out/run.log" 2>&1 || status=$?
grep -E "^(RUN|BENCH)" "$out/run.log" || true
if grep -q "^BENCH PASS" "$out/run.log"; then
    echo "gate-negative: the bench passed on the broken copy ($case_file)"
    exit 1
fi
if ! grep -q "^BENCH FAIL" "$out/run.log"; then
    echo "gate-negative: the run ended without a verdict (status $status), see $out/run.log"
    exit 1
fi
if ! grep -E -m 1 "$pattern" "$out/run.log"; then
    echo "gate-negative: the run failed, but without a line matching '$pattern'"
    exit 1
fi
echo "gate-negative: $case_file fails as it must"
