#!/bin/bash
# usage: scripts/check_grades_negative.sh OUT
# Each case in tests/cases/grades edits a copy of the faster grade's functional constraints, and the
# grade check must fail on every copy with the message that the case names.
set -u
cd "$(dirname "$0")/.."
out=$1
mkdir -p "$out"
cases=(
    "uncertainty|line 2 differs"
    "port_budget|differs: 'set_port_budget \$outside 300 {rf_\*}'"
    "period|period 600 ps, its locked limit is 625 ps"
    "added_line|has 24 lines"
    "waveform|0 create_clock lines of clk"
)
failed=0
for entry in "${cases[@]}"; do
    name=${entry%%|*}
    expect=${entry#*|}
    script=tests/cases/grades/$name.sed
    if [ ! -f "$script" ]; then
        echo "FAIL $name: $script is missing"
        failed=1
        continue
    fi
    sed -f "$script" constraints/func_1600.sdc > "$out/$name.sdc"
    if cmp -s constraints/func_1600.sdc "$out/$name.sdc"; then
        echo "FAIL $name: the case changed nothing"
        failed=1
        continue
    fi
    python3 scripts/check_grades.py constraints/func.sdc signoff/colobus_me.limits.toml \
        "$out/$name.sdc" signoff/colobus_me_1600.limits.toml > "$out/$name.log" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
        echo "FAIL $name: the check passed a broken copy"
        failed=1
    elif ! grep -q -e "$expect" "$out/$name.log"; then
        echo "FAIL $name: exit $status without '$expect'"
        sed 's/^/    /' "$out/$name.log"
        failed=1
    else
        echo "pass $name: exit $status, $(grep -m1 -e "$expect" "$out/$name.log")"
    fi
done
exit $failed
