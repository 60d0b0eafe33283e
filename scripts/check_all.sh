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

# a step that runs beside the next ones; its line is printed and counted when
# background_wait collects it
background=()
background_step() {
    local name=$1
    shift
    (
        local start=$SECONDS
        if "$@" > "build/check/$name.log" 2>&1; then
            echo "PASS $name ($((SECONDS - start)) s, beside other steps)" > "build/check/$name.result"
        else
            echo "FAIL $name ($((SECONDS - start)) s, beside other steps), see build/check/$name.log" > "build/check/$name.result"
        fi
    ) &
    background+=("$name:$!")
}
background_wait() {
    local entry name
    for entry in "${background[@]}"; do
        name=${entry%%:*}
        wait "${entry##*:}"
        if grep -q '^PASS' "build/check/$name.result" 2>/dev/null; then
            passed=$((passed + 1))
            cat "build/check/$name.result"
        else
            failed=$((failed + 1))
            cat "build/check/$name.result" 2>/dev/null || echo "FAIL $name: no result"
            tail -5 "build/check/$name.log" | sed 's/^/    /'
        fi
    done
    background=()
}

# model, cases and testbench
# The design, bench, coverage and mutants are the same at both speed grades and run once, under
# the base grade's configuration; the faster grade's lock is compared on its own.
step model python3 -m unittest discover -s model
step cases make cases-check
step formal make formal
step gate-negative make -j 3 gate-negative
step mutant-skid make mutant-skid
step mutant-free make mutant-free
step extra-cases make extra-cases
# The function checks run beside the next steps and the layout, on their own threads.
background_step function signoff run signoff/colobus_me.toml --only lock,design,bench,coverage,mutants -j "$threads" \
    --out build/signoff-function
step lock-1600 signoff run signoff/colobus_me_1600.toml --only lock --out build/signoff-lock-1600
step bench-negative make bench-negative
step grades make check-grades
step grades-negative make check-grades-negative

# ports against release 2.0 in every run of the bench, with the result data of reset-value blocks
# mapped, and broken copies of the RTL and the maps that must fail (each simulation takes 4 threads)
lockstep_jobs=$((threads >= 8 ? threads / 4 : 1))
step lockstep make lockstep LOCKSTEP_JOBS=$lockstep_jobs
step lockstep-negative make lockstep-negative LOCKSTEP_JOBS=$lockstep_jobs
step lockstep-negative-mark make lockstep-negative-mark LOCKSTEP_JOBS=$lockstep_jobs

# the layout at full size, closed at 625 ps, with its power recovery, single hold repair and the
# recovery of delay cells; the early sign-off of each grade on its placement
step flow make eco
# the two grades' early sign-offs side by side, each on half the threads, beside the checks
# of the layout below
background_step early make -j 2 signoff-early SIGNOFF_JOBS=$(( threads > 1 ? threads / 2 : 1 ))
step flow-report scripts/check_flow.sh
step flow-report-negative make check-flow-negative
step floorplan make check-floorplan
step threshold make check-vt
step stall-paths make stall-paths
step stall-paths-negative make stall-paths-negative
step scan-enable make scan-enable
step scan-enable-negative make scan-enable-negative
step spares make check-spares
step spares-negative make check-spares-negative

# own simulations and the equivalence of the last netlist with the RTL
step four-state make four-state
step scan-shift make scan-shift
step equivalence make equiv
step equivalence-negative make equiv-negative

background_wait
echo "check: $passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
