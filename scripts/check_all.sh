#!/bin/bash
# the test command: every check that runs on a landing, with one line each and
# a count at the end
set -u
cd "$(dirname "$0")/.."
threads=${NUM_THREADS:-8}
mkdir -p build/check
passed=0
failed=0

step() {
    local name=$1
    shift
    local log=build/check/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), see $log"
        tail -5 "$log" | sed 's/^/    /'
    fi
}

# model, testbench, coverage and mutants
step model python3 -m unittest discover -s model
step formal make formal
step gate-negative make -j 3 gate-negative
step function signoff run signoff/colobus_me.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff-function

# ports against release 1.1 in every run of the bench, and a copy with a lost load that must fail
# (each simulation takes 4 threads)
lockstep_jobs=$((threads >= 8 ? threads / 4 : 1))
step lockstep make lockstep LOCKSTEP_JOBS=$lockstep_jobs
step lockstep-negative make lockstep-negative LOCKSTEP_JOBS=$lockstep_jobs

# the flow at full size through detailed routing and the last fixes
step flow make eco NUM_THREADS="$threads"
step flow-report scripts/check_flow.sh
step early make signoff-early NUM_THREADS="$threads"
step floorplan make check-floorplan
step threshold make check-vt
step stall-paths make stall-paths
step stall-paths-negative make stall-paths-negative

# own simulations and the equivalence of the last netlist with the RTL
step four-state make four-state
step scan-shift make scan-shift
step equivalence make equiv

# the reference exclusion ECO: its bench on the patched copy, the ECO on the routed layout and
# the equivalence of its netlist with the patched copy
step eco-cases make eco-cases-check
step eco-model make eco-model-test
step eco-function bash -c "make eco-source && signoff run signoff/colobus_me_eco.toml --only lock,design,bench -j $threads --out build/signoff-eco-function"
step eco-lockstep make eco-lockstep LOCKSTEP_JOBS=$lockstep_jobs
step eco-lockstep-negative make eco-lockstep-negative LOCKSTEP_JOBS=$lockstep_jobs
step eco-bench-negative make eco-bench-negative
step eco-layout make eco-layout NUM_THREADS="$threads"
step eco-equivalence make eco-equiv

echo "check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
