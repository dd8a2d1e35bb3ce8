#!/bin/bash
# Continuous integration

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count its outcome
step() {
    local name=$1
    shift
    echo "ci: step $name started $(date -u +%H:%M:%S)"
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: step $name passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: step $name FAILED"
    fi
}

# Require a sign-off verdict other than FAIL or ERROR in the run's output
signoff_step() {
    local log=$1
    shift
    signoff "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    if [ "$status" -ne 0 ]; then
        return 1
    fi
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

mkdir -p build/ci

# Check the tools
step tools bash -c 'for tool in signoff verilator yosys openroad klayout python3 make; do command -v $tool >/dev/null || { echo "missing $tool"; exit 1; }; done; test -n "${FLOW_HOME:-}" && test -d "$FLOW_HOME" && test -d "${PDK_ROOT:-}/ihp-sg13g2"'

# Check the reference model
step model make --no-print-directory model-check

# Simulate the FIFO flush against sweep control in four states
step flush make --no-print-directory sim-flush

# Check the lock, the design description, the bench and coverage
step function signoff_step build/ci/function.log run signoff/nokoue_pnc.toml --only lock,design,bench,coverage --out build/signoff/function

# Check the mutants on two cores
# The group sets survivor 9 (a lane memory's read enable while idle) aside only when ABC's pdr
# proof of it ends within the command's 24 s CPU limit; otherwise the group reads 25 of 30
# against 26. Beside the ECO's routing jobs the proof ended in four runs of five at normal
# priority (17.8 to 20.0 s of pdr time; the miss was on all cores) and in none of three CI runs at
# the lowest priority. Two cores keep the group's own simulations off the proof's way.
step mutants signoff_step build/ci/mutants.log run signoff/nokoue_pnc.toml --only lock,mutants -j 2 --out build/signoff/mutants

# See the ECO's router marker count fail on a report with markers and on a missing one
step router_markers_bad make --no-print-directory check-router-markers-bad

# See the strict antenna check fail on a gate without a diode and pass it with one
step antenna_bad make --no-print-directory check-antenna-bad

# Run the flow through detailed placement
step flow make --no-print-directory place

# Hold the placed design to 5% of the period at the slow corner
step timing make --no-print-directory check-timing-place

# See the timing check fail on a bad report
step timing_bad make --no-print-directory check-timing-bad

# Hold the placed design to the floorplan and scan targets
step floorplan make --no-print-directory check-floorplan

# See the floorplan check fail on bad settings
step floorplan_bad make --no-print-directory check-floorplan-bad

# Trace the scan chains of the placed design
step scan make --no-print-directory scan-chains

# See the chain check fail on a broken chain
step scan_bad make --no-print-directory check-scan-bad

# Check constraints and taps of the placed design
step early signoff_step build/ci/early.log run signoff/nokoue_pnc.toml --early build/flow/results/ihp-sg13g2/nokoue_pnc/base/3_place.odb --out build/signoff/early

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
