#!/bin/bash
# usage: HOLD_ARGS=... scripts/hold_estimate_negative.sh SIGNOFF_FOLDER CELL_LEF OUT
set -u
cd "$(dirname "$0")/.."
signoff=$1
cell_lef=$2
out=$3
cases=tests/cases/hold_estimate
mkdir -p "$out"

# broken inputs
cat "$signoff/timing/func/FF/sta.tsv" $cases/unparsed_slack.tsv > "$out/unparsed_slack.tsv"
cat "$signoff/timing/shift/FF/sta.tsv" $cases/worst_line.tsv > "$out/worst_line.tsv"
{ cat $cases/power_header.tsv; tail -n +2 "$signoff/power/instances.tsv"; } > "$out/power_header.tsv"
sed -f $cases/missing_tie.sed "$cell_lef" > "$out/missing_tie.lef"
rm -f "$out/missing_activity.tcl"

# the later option wins, so the broken input replaces the real one
failed=0
expect_failure() {
    local name=$1 expected=$2
    shift 2
    python3 scripts/hold_estimate.py $HOLD_ARGS "$@" > "$out/$name.log" 2>&1
    local status=$?
    local said
    said=$(grep -F "$expected" "$out/$name.log")
    [ $status -ne 0 ] && [ -n "$said" ] && echo "PASS $name fails as it must: $said" && return
    failed=1
    echo "FAIL $name: exit $status, no '$expected' in $out/$name.log"
}

expect_failure unparsed-slack "unparsed line" --func-timing "$out/unparsed_slack.tsv"
expect_failure worst-line "is not its least endpoint slack" --shift-timing "$out/worst_line.tsv"
expect_failure power-header "unparsed power report" --power "$out/power_header.tsv"
expect_failure missing-tie "no size for TIELOx1_ASAP7_75t_R" --cell-lef "$out/missing_tie.lef"
expect_failure missing-activity "cannot read" --activity "$out/missing_activity.tcl"

if [ $failed -ne 0 ]; then
    echo "HOLD-ESTIMATE-NEGATIVE FAIL"
    exit 1
fi
echo "HOLD-ESTIMATE-NEGATIVE PASS"
