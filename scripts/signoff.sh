#!/bin/bash
# Full sign-off run

set -u
cd "$(dirname "$0")/.."

MAKE=${MAKE:-make}
RESULTS=build/flow/results/ihp-sg13g2/nokoue_pnc/base
# The hand-off netlist, written from the final database that the sign-off command reads
FINAL_NETLIST=build/handoff/netlist/nokoue_pnc.v
LOGS=build/signoff/parts
mkdir -p "$LOGS"

# Keep the flow stages as they were built
# A part after the build must not start a failed stage again, so make takes every stage as done.
BUILT=()
for stage in synth floorplan global-place place cts global-route route eco eco2 trim finish gds; do
    BUILT+=(-o "$stage")
done

summary=()
failed=0

# Run one part, keep its log and note its outcome
part() {
    local name=$1
    shift
    local start=$SECONDS
    echo "signoff: part $name started $(date -u +%H:%M:%S)"
    "$@" 2>&1 | tee "$LOGS/$name.log"
    local status=${PIPESTATUS[0]}
    local minutes=$(( (SECONDS - start + 30) / 60 ))
    local verdict=PASS
    if [ "$status" -ne 0 ]; then
        verdict=FAIL
        failed=$((failed + 1))
    fi
    summary+=("$(printf '%-16s %-4s  exit %d, %d min, %s' "$name" "$verdict" "$status" "$minutes" "$LOGS/$name.log")")
    echo "signoff: part $name $verdict (exit $status)"
}

# Build every stage to the GDS with seal ring and fill
part flow "$MAKE" --no-print-directory gds
if [ "$failed" -ne 0 ]; then
    # A sign-off run or a record of a layout that this build did not finish would be misleading
    printf '%s\n' "${summary[@]}"
    echo "signoff: the flow failed, nothing else run"
    exit 1
fi

# Run the sign-off command beside the hand-off views and the own checks
# It exits 0 for PASS, OPEN and PARTIAL and 1 for FAIL. SIGNOFF_ARGS may add options such as
# --record. The command and the parts below only read the flow's results, each writing to a
# folder of its own, so they run side by side (on run sL the command took about an hour and
# the parts below about 35 minutes, one after the other).
signoff_start=$SECONDS
echo "signoff: part signoff started $(date -u +%H:%M:%S) in the background, log $LOGS/signoff.log"
signoff run signoff/nokoue_pnc.toml --out build/signoff/nokoue_pnc ${SIGNOFF_ARGS:-} > "$LOGS/signoff.log" 2>&1 &
signoff_pid=$!

# Judge the final GDS on the strict antenna deck, the macros' and pads' own metal and gates
# included, which the sign-off command's antenna group does not read
part antenna "$MAKE" --no-print-directory "${BUILT[@]}" antenna

# Write the hand-off views from the final database
# The simulations below read the hand-off netlist itself, so that the netlist handed over is
# the one that was simulated.
part handoff "$MAKE" --no-print-directory "${BUILT[@]}" handoff

# Run the project's own checks on the final database and the hand-off netlist
part scan-chains "$MAKE" --no-print-directory "${BUILT[@]}" scan-chains SCAN_ODB="$RESULTS/6_final.odb"
part sim-scan "$MAKE" --no-print-directory "${BUILT[@]}" sim-scan NETLIST="$FINAL_NETLIST"
part sim-reset "$MAKE" --no-print-directory "${BUILT[@]}" sim-reset NETLIST="$FINAL_NETLIST"
part sim-mbist "$MAKE" --no-print-directory "${BUILT[@]}" sim-mbist NETLIST="$FINAL_NETLIST"
part clock-insertion "$MAKE" --no-print-directory "${BUILT[@]}" clock-insertion
part utilization "$MAKE" --no-print-directory "${BUILT[@]}" utilization
part signal-layers "$MAKE" --no-print-directory "${BUILT[@]}" check-signal-layers
part output-window "$MAKE" --no-print-directory "${BUILT[@]}" output-window
part spares "$MAKE" --no-print-directory "${BUILT[@]}" handoff-spares
part adc-exception "$MAKE" --no-print-directory "${BUILT[@]}" check-adc-exception

# Run the test modes' power and supply drop on the final database
part test-power "$MAKE" --no-print-directory "${BUILT[@]}" test-power
part droop "$MAKE" --no-print-directory "${BUILT[@]}" droop DROOP_OPTIONS=--require-decap

# Wait for the sign-off command
wait "$signoff_pid"
signoff_status=$?
signoff_minutes=$(( (SECONDS - signoff_start + 30) / 60 ))
cat "$LOGS/signoff.log"
signoff_verdict=PASS
if [ "$signoff_status" -ne 0 ]; then
    signoff_verdict=FAIL
    failed=$((failed + 1))
fi
summary+=("$(printf '%-16s %-4s  exit %d, %d min, %s' signoff "$signoff_verdict" "$signoff_status" "$signoff_minutes" "$LOGS/signoff.log")")
echo "signoff: part signoff $signoff_verdict (exit $signoff_status)"

# Print the summary
verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$LOGS/signoff.log" | tail -1)
echo
echo "signoff: summary"
for line in "${summary[@]}"; do
    echo "  $line"
done
echo "  sign-off command verdict: ${verdict:-none}"
echo "signoff: ${#summary[@]} parts, $failed failed"
[ "$failed" -eq 0 ]
