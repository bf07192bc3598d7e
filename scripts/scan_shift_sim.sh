#!/usr/bin/env bash
# Scan shift simulation through every chain of the tile and top netlists
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

TILE_NETLIST=${TILE_NETLIST:-build/signoff_tile_full/layout/final.v}
TOP_NETLIST=${TOP_NETLIST:-build/top/6_final.v}
SCAN_LEVELS=${SCAN_LEVELS:-clutter_tile clutter_gen}
SCAN_BUILD=${SCAN_BUILD:-build/verify/scan_shift}
SCAN_THREADS=${SCAN_THREADS:-4}
SCAN_SEED=${SCAN_SEED:-1}

# Inputs and tools
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
STDCELL_LIB=${STDCELL_LIB:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib}
SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS="$SRAM_DIR/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM_DIR/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $SRAM_DIR/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
for tool in python3 yosys verilator timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
inputs="$STDCELL_LIB $TILE_NETLIST tb/scan_shift_tb.sv tb/scan_shift_clock_gate.sv"
case " $SCAN_LEVELS " in
  *" clutter_gen "*) inputs="$inputs $TOP_NETLIST $SRAM_MODELS $SRAM_DIR/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ;;
esac
for file in $inputs; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$SCAN_BUILD"

# Cell models from Liberty
# The scan clock gate has no function in Liberty and comes from the bench.
models=$SCAN_BUILD/cells.v
echo "// Made by scripts/scan_shift_sim.sh: yosys read_liberty $STDCELL_LIB; write_verilog" > "$models"
yosys -q -l "$SCAN_BUILD/cells.log" -p "read_liberty -ignore_miss_func $STDCELL_LIB; write_verilog -noattr $models.body" \
  || fail "yosys could not read $STDCELL_LIB"
cat "$models.body" >> "$models"
rm -f "$models.body"

problems=""
figures=""
for level in $SCAN_LEVELS; do
  out=$SCAN_BUILD/$level
  rm -rf "$out"
  mkdir -p "$out"
  case $level in
    clutter_tile) netlists="$TILE_NETLIST" ;;
    clutter_gen) netlists="$SRAM_MODELS $SRAM_DIR/RM_IHPSG13_1P_core_behavioral_bm_bist.v $TILE_NETLIST $TOP_NETLIST" ;;
    *) fail "unknown level $level" ;;
  esac

  # Chains traced through SCD from each scan_out
  python3 scripts/trace_scan_chains.py "$level" "$TILE_NETLIST" "$TOP_NETLIST" "$out" "$models" tb/scan_shift_clock_gate.sv $SRAM_MODELS \
    2>&1 | tee "$out/trace.log"
  trace_status=${PIPESTATUS[0]}
  [ "$trace_status" -le 1 ] && [ -s "$out/plusargs" ] || fail "the chains of $level could not be traced (see $out/trace.log)"

  # Bench build
  # The tile is kept as one module, so the top build compiles it once.
  printf '`verilator_config\nno_inline -module "clutter_tile"\n' > "$out/config.vlt"
  start=$EPOCHREALTIME
  timeout 900 verilator --binary --timing --timescale 1ns/1ps -j "$SCAN_THREADS" -O1 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DSCAN_DUT="$level" --top-module scan_shift_tb --Mdir "$out/obj" -o scan_shift \
    "$out/config.vlt" "$models" tb/scan_shift_clock_gate.sv $netlists tb/scan_shift_tb.sv > "$out/build.log" 2>&1 \
    || fail "the $level bench did not build (see $out/build.log)"
  built=$EPOCHREALTIME

  # Shift
  # The flops start from random values, so no chain passes on its reset state.
  timeout 300 "$out/obj/scan_shift" $(cat "$out/plusargs") +seed="$SCAN_SEED" \
    +verilator+rand+reset+2 +verilator+seed+"$SCAN_SEED" 2>&1 | tee "$out/run.log"
  run_status=${PIPESTATUS[0]}
  finished=$EPOCHREALTIME
  awk -v level="$level" -v start="$start" -v built="$built" -v finished="$finished" \
    'BEGIN { printf "%s: bench build %.1f s, shift run %.2f s\n", level, built - start, finished - built }'
  [ "$run_status" -eq 0 ] || fail "the $level bench stopped with status $run_status (see $out/run.log)"
  grep -q "^SCAN $level \(PASS\|FAIL\):" "$out/run.log" || fail "the $level bench printed no verdict"

  if [ "$trace_status" -ne 0 ]; then
    problems="$problems, $level trace errors"
  fi
  if grep -q "^SCAN $level FAIL" "$out/run.log"; then
    problems="$problems, $level shift failures"
  fi
  lengths=$(sed -n "s/^SCAN $level chain [0-9] on [a-z_]*: length \(-\?[0-9]*\) flops.*/\1/p" "$out/run.log" | paste -sd/)
  mismatches=$(awk -v level="$level" '$1 == "SCAN" && $2 == level && $3 == "chain" { sum += $(NF - 2) } END { print sum + 0 }' \
    "$out/run.log")
  figures="$figures, $level chains $lengths flops with $mismatches mismatches"
done

inputs="tile $TILE_NETLIST"
case " $SCAN_LEVELS " in
  *" clutter_gen "*) inputs="$inputs, top $TOP_NETLIST" ;;
esac
if [ -n "$problems" ]; then
  echo "FAIL scan_shift: ${problems#, }; ${figures#, } ($inputs)"
  exit 1
fi
echo "PASS scan_shift: ${figures#, } ($inputs)"
