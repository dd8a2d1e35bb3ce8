#!/bin/bash
# Netlist scan shift simulation
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
NETLIST=${NETLIST:?set NETLIST to a gate-level netlist of nokoue_pnc}
CHAINS=${SCAN_CHAINS:-$ROOT/build/reports/scan_chains.txt}
WORK=${SCAN_WORK:-$ROOT/build/sim/scan}
JOBS=${SCAN_JOBS:-4}
BUILD_LIMIT=${SCAN_BUILD_LIMIT:-3600}
RUN_LIMIT=${SCAN_RUN_LIMIT:-1800}
KIT=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

# Report a failure and stop
fail() {
  echo "sim_scan: FAIL $*"
  exit 1
}

# Run a bench and check its verdict
# A failed verdict is kept, so that the other simulator still runs.
failures=0
run() {
  local name=$1
  shift
  echo "sim_scan: running in $name"
  local start=$SECONDS
  local status=0
  timeout "$RUN_LIMIT" "$@" 2>&1 | tee "$WORK/run_$name.log" || status=$?
  echo "sim_scan: $name ran for $((SECONDS - start)) s"
  [ "$status" -eq 0 ] || fail "the $name run exited with status $status (124 is the time limit)"
  local failed
  failed=$(grep -c '^SCAN FAIL chain' "$WORK/run_$name.log" || true)
  if grep -q '^SCAN FAIL' "$WORK/run_$name.log" || [ "$(grep -c '^SCAN PASS chain' "$WORK/run_$name.log")" -ne 8 ] \
      || ! grep -q '^SCAN PASS all 8 chains' "$WORK/run_$name.log"; then
    echo "sim_scan: FAIL in $name, $failed chain failure lines, see $WORK/run_$name.log"
    awk 'FNR == NR { cell[$1 " " $2] = $3; next }
      /^SCAN FAIL chain .* first at position/ {
        chain = $4
        sub(/,/, "", chain)
        printf "sim_scan: position %s of chain %s is %s in the description\n", $NF, chain, cell[chain " " $NF]
      }' "$WORK/chain_cells.txt" "$WORK/run_$name.log"
    failures=$((failures + 1))
  fi
}

# Check tools and inputs
for tool in verilator yosys make iverilog vvp awk sed timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$NETLIST" ] || fail "netlist $NETLIST not found"
[ -f "$CHAINS" ] || fail "chain description $CHAINS not found"
LIBERTY=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_MODELS=(
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)
for file in "$LIBERTY" "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "${SRAM_MODELS[@]}" "$ROOT/tests/netlist/scan_tb.sv"; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$WORK"
echo "sim_scan: netlist $NETLIST"
echo "sim_scan: chain description $CHAINS"
echo "sim_scan: work folder $WORK"

# Read the chain description
# Every line must be a comment, a chain header or a position, and each chain must list its length
# in consecutive positions, with each lockup latch where its header puts it.
awk -v plusargs="$WORK/plusargs.txt" -v cells="$WORK/chain_cells.txt" '
  function bad(message) { printf "sim_scan: FAIL %s line %d: %s\n", FILENAME, FNR, message; failed = 1; exit 1 }
  /^#/ || /^[ \t]*$/ { next }
  $1 == "chain" {
    if (NF < 12 || $2 !~ /^[0-7]$/ || $3 != "scan_in" || $6 != "scan_out" || $9 != "length" || $11 != "lockups") bad("unparsed chain header")
    chain = $2
    if (chain in length_of) bad("chain " chain " described twice")
    if ($4 != "adc_main_data[" chain "]") bad("chain " chain " scans in from " $4 ", not adc_main_data[" chain "]")
    if ($7 != "out_data[" chain "]") bad("chain " chain " scans out to " $7 ", not out_data[" chain "]")
    if ($10 !~ /^[1-9][0-9]*$/) bad("chain " chain " length " $10 " is not a count")
    length_of[chain] = $10
    positions[chain] = 0
    if ($12 == "none" && NF == 12) {
      lockups_of[chain] = "none"
    } else if ($12 == "after" && NF > 12) {
      text = ""
      for (field = 13; field <= NF; field++) {
        value = $field
        sub(/,$/, "", value)
        if (value !~ /^[1-9][0-9]*$/) bad("chain " chain " lockup position " $field " is not a count")
        text = text (text == "" ? "" : ",") value
      }
      lockups_of[chain] = text
    } else {
      bad("unparsed lockup list")
    }
    found_lockups[chain] = ""
    next
  }
  NF == 5 && $1 ~ /^[0-7]$/ {
    if (!($1 in length_of)) bad("position before the header of chain " $1)
    if ($1 != chain) bad("position of chain " $1 " under the header of chain " chain)
    name = $5
    gsub(/\\/, "", name)
    if (name in listed) bad(name " listed twice")
    listed[name] = 1
    if ($2 == "-" && $3 == "lockup") {
      found_lockups[chain] = found_lockups[chain] (found_lockups[chain] == "" ? "" : ",") positions[chain]
      print chain, "lockup", name > cells
      next
    }
    if ($3 != "flop" || $2 != positions[chain] + 1) bad("expected flop position " positions[chain] + 1 " of chain " chain)
    positions[chain] = $2
    print chain, $2, name > cells
    next
  }
  { bad("unparsed line") }
  END {
    if (failed) exit 1
    for (chain = 0; chain < 8; chain++) {
      if (!(chain in length_of)) { printf "sim_scan: FAIL no chain %d in %s\n", chain, FILENAME; exit 1 }
      if (positions[chain] != length_of[chain]) {
        printf "sim_scan: FAIL chain %d lists %d positions for length %d\n", chain, positions[chain], length_of[chain]
        exit 1
      }
      if ((found_lockups[chain] == "" ? "none" : found_lockups[chain]) != lockups_of[chain]) {
        printf "sim_scan: FAIL chain %d lockups after %s, header says %s\n", chain, found_lockups[chain], lockups_of[chain]
        exit 1
      }
      print "+length" chain "=" length_of[chain] > plusargs
      print "+lockups" chain "=" lockups_of[chain] > plusargs
      printf "sim_scan: chain %d, %d flops, %s\n", chain, length_of[chain], \
        (lockups_of[chain] == "none" ? "no lockup latch" : "lockup latch after flop " lockups_of[chain])
    }
  }
' "$CHAINS" || fail "the chain description could not be read"

# Find every described cell in the netlist
# Write the reads of the flop states as well, so that the bench can check each position.
awk -v probes="$WORK/scan_flops.svh" '
  FNR == NR { kind[$3] = ($2 == "lockup" ? "lockup" : "flop"); where[$3] = $1 " " $2; next }
  $1 ~ /^sg13g2_sdf/ || $1 ~ /^sg13g2_dllrq/ {
    name = $2
    sub(/^\\/, "", name)
    cell = ($1 ~ /^sg13g2_sdf/ ? "flop" : "lockup")
    cells[cell]++
    if (!(name in kind)) { missing[cell]++; if (missing[cell] <= 3) printf "sim_scan: %s %s is on no chain\n", cell, name; next }
    if (kind[name] != cell) { printf "sim_scan: FAIL %s is a %s, described as a %s\n", name, cell, kind[name]; exit 1 }
    seen[name] = 1
    if (cell == "flop") {
      split(where[name], position, " ")
      reads[position[1] " " position[2]] = "flop_state[" position[1] "][" position[2] "] = dut." $2 " .Q;"
    }
  }
  END {
    for (name in kind) if (!(name in seen)) { printf "sim_scan: FAIL %s of the description is not in the netlist\n", name; exit 1 }
    if (missing["flop"] + missing["lockup"] > 0) {
      printf "sim_scan: FAIL %d scan flops and %d lockup latches of the netlist are on no chain\n", missing["flop"], missing["lockup"]
      exit 1
    }
    print "task automatic read_flops;" > probes
    for (key in reads) print "  " reads[key] > probes
    print "endtask" > probes
    printf "sim_scan: %d scan flops and %d lockup latches of the netlist found in the description\n", cells["flop"], cells["lockup"]
  }
' "$WORK/chain_cells.txt" "$NETLIST" || fail "the netlist does not match the chain description"

# Write the cell models from Liberty
# The kit's own models are not used in Verilator, because their flops (sequential UDPs) never clock there.
yosys -q -p "read_liberty -ignore_miss_func $LIBERTY; write_verilog -noattr $WORK/cells.v" >"$WORK/cells.log" 2>&1 \
  || fail "Liberty models could not be written, see $WORK/cells.log"
grep -q '^module sg13g2_sdfrbpq_1' "$WORK/cells.v" || fail "no scan flop model in $WORK/cells.v"
grep -q '^module sg13g2_dllrq_1' "$WORK/cells.v" || fail "no lockup latch model in $WORK/cells.v"

# Write the clock gates, which Liberty gives no function
cat >"$WORK/clock_gates.v" <<'EOF'
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

# Copy the kit's cell models with a flop delay for Icarus
# Give every flop and latch output 0.1 ns, because with zero delay a flop behind clock buffers
# samples data that its neighbours have already changed.
sed -e 's/^\([ \t]*\)buf (\(Q\|Q_N\), /\1buf #0.1 (\2, /' \
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" >"$WORK/sg13g2_stdcell_delayed.v"
[ "$(grep -c 'buf #0.1 (Q' "$WORK/sg13g2_stdcell_delayed.v")" -gt 0 ] || fail "no flop output found in the cell models"

# Write the pad ring models
# The kit's pads are not used, because Verilator rejects their inout pad pin on a top input (ASSIGNIN).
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

# Build and run in Verilator from a random two-state start
echo "sim_scan: building in Verilator"
start=$SECONDS
if ! timeout "$BUILD_LIMIT" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
    --x-initial unique --x-assign unique -O1 --output-split 20000 --output-split-cfuncs 2000 \
    --top-module scan_tb -Mdir "$WORK/obj" -o scan_tb -j "$JOBS" -I"$WORK" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
    "$WORK/cells.v" "$WORK/clock_gates.v" "${SRAM_MODELS[@]}" "$WORK/pads.v" "$NETLIST" \
    "$ROOT/tests/netlist/scan_tb.sv" >"$WORK/build_verilator.log" 2>&1; then
  tail -20 "$WORK/build_verilator.log"
  fail "Verilator build failed or ran past ${BUILD_LIMIT} s, see $WORK/build_verilator.log"
fi
echo "sim_scan: built in $((SECONDS - start)) s"
mapfile -t plusargs <"$WORK/plusargs.txt"
run verilator "$WORK/obj/scan_tb" "${plusargs[@]}" +verilator+rand+reset+2 +verilator+seed+1

# Compile and run in Icarus from an unknown four-state start
echo "sim_scan: compiling in Icarus"
start=$SECONDS
if ! timeout "$BUILD_LIMIT" iverilog -g2012 -o "$WORK/scan_tb.vvp" -s scan_tb -I"$WORK" \
    "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" "$WORK/sg13g2_stdcell_delayed.v" "${SRAM_MODELS[@]}" \
    "$WORK/pads.v" "$NETLIST" "$ROOT/tests/netlist/scan_tb.sv" >"$WORK/compile_icarus.log" 2>&1; then
  tail -20 "$WORK/compile_icarus.log"
  fail "Icarus compile failed or ran past ${BUILD_LIMIT} s, see $WORK/compile_icarus.log"
fi
echo "sim_scan: compiled in $((SECONDS - start)) s"
run icarus vvp -n "$WORK/scan_tb.vvp" "${plusargs[@]}"

[ "$failures" -eq 0 ] || fail "$failures of 2 simulator runs failed their checks"
echo "sim_scan: PASS, every chain shifts its pattern through in exactly its length in both simulators"
