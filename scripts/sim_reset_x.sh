#!/bin/bash
# Netlist four-state reset simulation
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
NETLIST=${NETLIST:?set NETLIST to a gate-level netlist of nokoue_pnc}
WORK=${RESET_WORK:-$ROOT/build/sim/reset}
BUILD_LIMIT=${RESET_BUILD_LIMIT:-1800}
RUN_LIMIT=${RESET_RUN_LIMIT:-1800}
KIT=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

# Report a failure and stop
fail() {
  echo "sim_reset_x: FAIL $*"
  exit 1
}

# Check tools and inputs
for tool in iverilog vvp sed timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$NETLIST" ] || fail "netlist $NETLIST not found"
SRAM_MODELS=(
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)
for file in "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "${SRAM_MODELS[@]}" "$ROOT/tests/netlist/reset_tb.sv"; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$WORK"
echo "sim_reset_x: netlist $NETLIST"
echo "sim_reset_x: work folder $WORK"

# Copy the cell models with a flop delay
# Give every flop output 0.1 ns, because with zero delay a flop behind clock buffers samples data
# that its neighbours have already changed.
sed -e 's/^\([ \t]*\)buf (\(Q\|Q_N\), /\1buf #0.1 (\2, /' \
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" >"$WORK/sg13g2_stdcell_delayed.v"
[ "$(grep -c 'buf #0.1 (Q' "$WORK/sg13g2_stdcell_delayed.v")" -gt 0 ] || fail "no flop output found in the cell models"

# Write the pad ring models
cat >"$WORK/pads.v" <<'EOF'
`timescale 1ns/10ps
module sg13g2_IOPadIn (inout iovdd, inout iovss, inout vdd, inout vss, input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
module sg13g2_IOPadVss (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
module sg13g2_IOPadIOVdd (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
module sg13g2_IOPadIOVss (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
module sg13g2_Corner (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
module sg13g2_Filler200 (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
module sg13g2_Filler400 (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
module sg13g2_Filler1000 (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
module sg13g2_Filler2000 (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
module sg13g2_Filler4000 (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
module sg13g2_Filler10000 (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
module bondpad_70x70 (input pad);
endmodule
EOF

# Copy the netlist with one flop's reset tied off
# Tie off the framer's byte counter bit, which keeps the output bus unknown while it is unknown.
TIED_FLOP='u_out_framer[ ./]\\?bytes_left\\?\[0\\?\]'
TIED_FLOP=$TIED_FLOP awk '
  /^[ \t]*module[ \t]/ { module = $2 }
  /^[ \t]*sg13g2_[a-z]*df[a-z0-9_]*[ \t]/ { tied = ((module " " $2) ~ ENVIRON["TIED_FLOP"]) }
  tied && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); count++ }
  /\);/ { tied = 0 }
  { print }
  END { print "sim_reset_x: flop resets tied off: " count + 0 > "/dev/stderr"; exit (count == 1 ? 0 : 1) }
' "$NETLIST" >"$WORK/netlist_tied.v" || fail "expected exactly one flop matching $TIED_FLOP"

# Compile a netlist
compile() {
  local name=$1
  local netlist=$2
  echo "sim_reset_x: compiling $name"
  local start=$SECONDS
  if ! timeout "$BUILD_LIMIT" iverilog -g2012 -o "$WORK/$name.vvp" -s reset_tb \
      "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" "$WORK/sg13g2_stdcell_delayed.v" "${SRAM_MODELS[@]}" \
      "$WORK/pads.v" "$netlist" "$ROOT/tests/netlist/reset_tb.sv" >"$WORK/compile_$name.log" 2>&1; then
    tail -20 "$WORK/compile_$name.log"
    fail "compile of $name failed or ran past ${BUILD_LIMIT} s, see $WORK/compile_$name.log"
  fi
  echo "sim_reset_x: compiled $name in $((SECONDS - start)) s"
}

# Run a compiled bench
run() {
  local name=$1
  local image=$2
  shift 2
  echo "sim_reset_x: running $name"
  local start=$SECONDS
  local status=0
  timeout "$RUN_LIMIT" vvp -n "$WORK/$image.vvp" "$@" 2>&1 | tee "$WORK/run_$name.log" || status=$?
  echo "sim_reset_x: $name ran for $((SECONDS - start)) s"
  [ "$status" -eq 0 ] || fail "$name exited with status $status"
}

# Run both resets at their minimum lengths
compile netlist "$NETLIST"
run reset netlist
! grep -q '^RESET FAIL' "$WORK/run_reset.log" || fail "outputs unknown after reset, see $WORK/run_reset.log"
grep -q '^RESET PASS' "$WORK/run_reset.log" || fail "no RESET PASS line, see $WORK/run_reset.log"

# Check that the run without rst_n shows unknown outputs
run no_reset netlist +no_reset
grep -q '^RESET FAIL unknown outputs' "$WORK/run_no_reset.log" \
  || fail "the run without rst_n saw no unknown output, so the check cannot see one"
echo "sim_reset_x: the run without rst_n failed, as it must"

# Check that one unreset flop shows unknown outputs
compile tied "$WORK/netlist_tied.v"
run tied tied
grep -q '^RESET FAIL unknown outputs' "$WORK/run_tied.log" \
  || fail "the run with an unreset flop saw no unknown output, so the check cannot see one"
echo "sim_reset_x: the run with an unreset flop failed, as it must"

echo "sim_reset_x: PASS, no output unknown after reset"
