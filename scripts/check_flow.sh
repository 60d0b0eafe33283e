#!/bin/bash
# usage: scripts/check_flow.sh [FLOW_FOLDER]
# fails on hold slack under 0, on setup slack under the flow's setup guard (which covers the flow's
# measured error against sign-off at 625 ps), on a router violation that signoff/pending does not
# list, and on more delay cells than release 1.3 had
set -u
cd "$(dirname "$0")/.."
flow=${1:-build/flow}
pending=signoff/pending

listed() {
    grep -qE "^colobus_me:$1" "$pending" 2>/dev/null
}

failed=0

# router violations after the last detailed route of each routing stage
# The recovery routes only when it takes a cell back, and the ECO only in a
# round of repair.
router_check() {
    local label=$1 log=$2 optional=$3 violations
    violations=$(grep -h "Number of violations" "$log" 2>/dev/null | tail -1 | grep -oE "[0-9]+" | tail -1)
    if [ -z "$violations" ]; then
        if [ "$optional" = yes ] && [ -f "$log" ] && grep -q "$4" "$log"; then
            echo "PASS $label: not routed again ($4)"
        else
            echo "FAIL $label: no violation count in $log"
            failed=1
        fi
    elif [ "$violations" -ne 0 ] && ! listed routing; then
        echo "FAIL $label: $violations router violations"
        failed=1
    else
        echo "PASS $label: $violations router violations"
    fi
}
router_check "routing" "$flow/logs/route.log" no
router_check "hold repair routing" "$flow/logs/hold.log" no
router_check "recovery routing" "$flow/logs/recover.log" yes "^removed 0 hold cells, downsized 0$"
router_check "eco routing" "$flow/logs/eco.log" yes "^eco round 0: "

# worst slack of a kind in a stage's log, against a floor in ps
slack_check() {
    local label=$1 kind=$2 log=$3 floor=$4 slack
    slack=$(grep -h "^worst slack $kind" "$log" 2>/dev/null | tail -1 | awk '{print $4}')
    if [ -z "$slack" ]; then
        echo "FAIL $label $kind: no figure in $log"
        failed=1
    elif awk -v s="$slack" -v f="$floor" 'BEGIN {exit !(s < f)}' && ! listed slack; then
        echo "FAIL $label $kind: $slack ps, under $floor ps"
        failed=1
    else
        echo "PASS $label $kind: $slack ps, at least $floor ps"
    fi
}

# extracted slack of the final layout: setup at least the guard, hold at least 0
guard=$(awk '$1 == "set" && $2 == "setup_guard" {print $3}' flow/settings.tcl)
if ! [[ "$guard" =~ ^[0-9]+([.][0-9]+)?$ ]]; then
    echo "FAIL slack max: no setup guard in flow/settings.tcl"
    failed=1
else
    slack_check slack max "$flow/logs/eco.log" "$guard"
fi
slack_check slack min "$flow/logs/eco.log" 0

# delay cells in the final netlist against release 1.3's count
limit=10237
netlist=$flow/7_eco.v
if [ ! -f "$netlist" ]; then
    echo "FAIL hold cells: no netlist $netlist"
    failed=1
else
    cells=$(grep -cE "^ *HB[1-4]xp67_ASAP7_75t_[A-Z]+ " "$netlist")
    if [ "$cells" -gt "$limit" ]; then
        echo "FAIL hold cells: $cells, more than $limit"
        failed=1
    else
        echo "PASS hold cells: $cells, at most $limit"
    fi
fi

exit $failed
