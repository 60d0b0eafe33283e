#!/bin/bash
# usage: scripts/check_flow.sh [FLOW_FOLDER]
# fails on negative slack or a router violation that signoff/pending does not list, in the
# base flow and in the metal stage
set -u
cd "$(dirname "$0")/.."
flow=${1:-build/flow}
pending=signoff/pending

listed() {
    grep -qE "^colobus_me:$1" "$pending" 2>/dev/null
}

failed=0

# router violations after the last detailed route
violations=$(grep -h "Number of violations" "$flow/logs/route.log" 2>/dev/null | tail -1 | grep -oE "[0-9]+" | tail -1)
if [ -z "$violations" ]; then
    echo "FAIL routing: no violation count in $flow/logs/route.log"
    failed=1
elif [ "$violations" -ne 0 ] && ! listed routing; then
    echo "FAIL routing: $violations router violations"
    failed=1
else
    echo "PASS routing: $violations router violations"
fi

# worst slack of a kind in a stage's log
slack_check() {
    local label=$1 kind=$2 log=$3 slack
    slack=$(grep -h "^worst slack $kind" "$log" 2>/dev/null | tail -1 | awk '{print $4}')
    if [ -z "$slack" ]; then
        echo "FAIL $label $kind: no figure in $log"
        failed=1
    elif awk -v s="$slack" 'BEGIN {exit !(s < 0)}' && ! listed slack; then
        echo "FAIL $label $kind: $slack ps"
        failed=1
    else
        echo "PASS $label $kind: $slack ps"
    fi
}

# extracted slack of the finished layout
for kind in max min; do
    slack_check slack $kind "$flow/logs/finish.log"
done

# the metal stage on the base
faults=$(grep -h "^metal stage: rule violations" "$flow/logs/metal_eco.log" 2>/dev/null | tail -1)
if [ -z "$faults" ]; then
    echo "FAIL metal stage: no rule check in $flow/logs/metal_eco.log"
    failed=1
elif [ "$faults" != "metal stage: rule violations 0, wiring faults 0" ] && ! listed routing; then
    echo "FAIL ${faults#metal stage: }"
    failed=1
else
    echo "PASS metal stage: ${faults#metal stage: }"
fi
slack_check "metal stage slack" max "$flow/logs/metal_eco.log"

exit $failed
