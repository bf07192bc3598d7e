#!/usr/bin/env bash
# Four-state reset simulation of the clutter_gen RTL in Icarus
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL four_state: $*"
  exit 1
}

DESIGN_JSON=${DESIGN_JSON:-designs/clutter_gen.json}
FOUR_STATE_RTL=${FOUR_STATE_RTL:-rtl}
FOUR_STATE_BUILD=${FOUR_STATE_BUILD:-build/verify/four_state}

# Inputs and tools
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
CELL_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LIBRARIES="$CELL_DIR/sg13g2_stdcell.v $CELL_DIR/sg13g2_udp.v $SRAM_DIR/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $SRAM_DIR/RM_IHPSG13_1P_512x32_c2_bm_bist.v $SRAM_DIR/RM_IHPSG13_1P_256x16_c2_bm_bist.v
  $SRAM_DIR/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for tool in python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -s "$DESIGN_JSON" ] || fail "$DESIGN_JSON is missing"
sources=$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' "$DESIGN_JSON") \
  || fail "no file list in $DESIGN_JSON"
sources=$(for file in $sources; do echo "$FOUR_STATE_RTL/${file#rtl/}"; done)
for file in $sources tb/four_state_tb.sv $LIBRARIES; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
rm -rf "$FOUR_STATE_BUILD"
mkdir -p "$FOUR_STATE_BUILD"

# Compile
# The kit's cells and SRAMs are read as libraries, and the SRAMs as their functional models.
# Concurrent assertions that Icarus cannot run are left out.
libraries=$(for file in $LIBRARIES; do echo "-l $file"; done)
start=$EPOCHREALTIME
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s four_state_tb -o "$FOUR_STATE_BUILD/four_state.vvp" \
  $sources tb/four_state_tb.sv $libraries > "$FOUR_STATE_BUILD/compile.log" 2>&1 \
  || { tail -n 20 "$FOUR_STATE_BUILD/compile.log"; fail "Icarus could not compile the RTL (see $FOUR_STATE_BUILD/compile.log)"; }
echo "Icarus notes: $(grep -c 'sorry' "$FOUR_STATE_BUILD/compile.log") (edge paths in cell specify blocks and" \
  "whole-vector sensitivity, see $FOUR_STATE_BUILD/compile.log)"

# Simulate
timeout 300 vvp -n "$FOUR_STATE_BUILD/four_state.vvp" 2>&1 | tee "$FOUR_STATE_BUILD/run.log"
status=${PIPESTATUS[0]}
finished=$EPOCHREALTIME
awk -v start="$start" -v finished="$finished" 'BEGIN { printf "Compile and run: %.1f s\n", finished - start }'
[ "$status" -eq 0 ] || fail "vvp stopped with status $status (see $FOUR_STATE_BUILD/run.log)"

edges=$(sed -n 's/^FOUR_STATE checked \([0-9]*\) clk edges and \([0-9]*\) ring_clk edges.*/\1 clk and \2 ring_clk edges/p' \
  "$FOUR_STATE_BUILD/run.log")
[ -n "$edges" ] || fail "the bench printed no edge count"
reset=$(sed -n 's/^FOUR_STATE reset: rst_n and ring_rst_n low together for \([0-9.]*\) ns/\1 ns/p' "$FOUR_STATE_BUILD/run.log")
inputs="RTL from $DESIGN_JSON in $FOUR_STATE_RTL/"
if grep -q '^FOUR_STATE PASS$' "$FOUR_STATE_BUILD/run.log"; then
  echo "PASS four_state: no control output unknown at $edges after both resets held $reset ($inputs)"
  exit 0
fi
unknown=$(sed -n 's/^FOUR_STATE control \([a-z_]*\): \([1-9][0-9]*\) unknown samples/\1 \2/p' "$FOUR_STATE_BUILD/run.log" \
  | paste -sd, | sed 's/,/, /g')
grep -q '^FOUR_STATE FAIL' "$FOUR_STATE_BUILD/run.log" || fail "the bench printed no verdict"
fail "unknown samples after reset release (${unknown:-no control output, see the data and stall lines}) at $edges ($inputs)"
