#!/bin/bash
# FIFO flush simulation of the sweep units
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
RTL=${FLUSH_RTL:-$ROOT/rtl}
WORK=${FLUSH_WORK:-$ROOT/build/sim/flush}
BUILD_LIMIT=${FLUSH_BUILD_LIMIT:-300}
RUN_LIMIT=${FLUSH_RUN_LIMIT:-300}
SEED=${FLUSH_SEED:-1}
BENCH=$ROOT/tests/rtl/fifo_flush_tb.sv

# Report a failure and stop
fail() {
  echo "sim_flush: FAIL $*"
  exit 1
}

# Check tools and inputs
for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
# The bench holds its own model of sync_2ff, so the RTL's is left out
SOURCES=()
for unit in reset_sync adc_capture sample_fifo sweep_ctrl; do
  SOURCES+=("$RTL/$unit.sv")
done
for file in "${SOURCES[@]}" "$BENCH"; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$WORK"
echo "sim_flush: RTL folder $RTL"
echo "sim_flush: work folder $WORK"

# Compile the units with the bench
echo "sim_flush: compiling"
rm -f "$WORK/flush.vvp"
if ! timeout "$BUILD_LIMIT" iverilog -g2012 -o "$WORK/flush.vvp" -s fifo_flush_tb "${SOURCES[@]}" "$BENCH" \
    >"$WORK/compile.log" 2>&1; then
  tail -20 "$WORK/compile.log"
  fail "compile failed or ran past ${BUILD_LIMIT} s, see $WORK/compile.log"
fi

# Run the sweep start pairs
echo "sim_flush: running with seed $SEED"
start=$SECONDS
status=0
timeout "$RUN_LIMIT" vvp -n "$WORK/flush.vvp" +seed="$SEED" 2>&1 | tee "$WORK/run.log" || status=$?
echo "sim_flush: ran for $((SECONDS - start)) s"
[ "$status" -eq 0 ] || fail "the run exited with status $status"
! grep -q '^FLUSH FAIL' "$WORK/run.log" || fail "see $WORK/run.log"
grep -q '^FLUSH PASS' "$WORK/run.log" || fail "no FLUSH PASS line, see $WORK/run.log"
echo "sim_flush: PASS"
