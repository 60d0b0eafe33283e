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

# model, cases and testbench
# Coverage and mutants are left to the whole sign-off run, for time.
step model python3 -m unittest discover -s model
step cases make cases-check
step formal make formal
step gate-negative make -j 3 gate-negative
step mutant-skid make mutant-skid
step function signoff run signoff/colobus_me.toml --only lock,design,bench -j "$threads" --out build/signoff-function
step bench-negative make bench-negative

# ports against release 2.0 in every run of the bench, with the result data of reset-value blocks
# mapped, and broken copies of the RTL and the maps that must fail (each simulation takes 4 threads)
lockstep_jobs=$((threads >= 8 ? threads / 4 : 1))
step lockstep make lockstep LOCKSTEP_JOBS=$lockstep_jobs
step lockstep-negative make lockstep-negative LOCKSTEP_JOBS=$lockstep_jobs
step lockstep-negative-mark make lockstep-negative-mark LOCKSTEP_JOBS=$lockstep_jobs

# the layout at full size, with its single hold repair and the recovery of delay cells
step flow make eco
step flow-report scripts/check_flow.sh
step floorplan make check-floorplan
step threshold make check-vt
step stall-paths make stall-paths
step stall-paths-negative make stall-paths-negative
step spares make check-spares
step spares-negative make check-spares-negative

# own simulations and the equivalence of the last netlist with the RTL
step four-state make four-state
step scan-shift make scan-shift
step equivalence make equiv

echo "check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
