#!/usr/bin/env bash
# The project checks must fail on bad copies of their inputs and pass the sound ones.
set -uo pipefail
cd "$(dirname "$0")/.."

TILE_ODB=${TILE_FINAL_ODB:-build/tile/6_final.odb}
TOP_ODB=${TOP_FINAL_ODB:-build/top/6_final.odb}
TILE_RUN=${TILE_SIGNOFF:-build/signoff_tile_full}
TOP_RUN=${TOP_SIGNOFF:-build/signoff_top_full}
WORK=build/own_checks/selftest
rm -rf "$WORK"
mkdir -p "$WORK"

for input in "$TILE_ODB" "$TOP_ODB"; do
  if [ ! -r "$input" ]; then
    echo "selftest: no database at $input, so no bad copies can be built"
    exit 1
  fi
done

# bad databases
# Each copy carries one fault. A tile is firm, so it is released to move it.
# Added cells are delay cells, counted by name (hold<N>) or by area.
cat > "$WORK/mutate.tcl" <<'EOF'
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
switch $::env(FAULT) {
  tile2_north {
    set tile [$block findInst u_tile2]
    lassign [$tile getLocation] x y
    $tile setPlacementStatus PLACED
    $tile setLocation $x [expr {$y + 480}]
    $tile setPlacementStatus FIRM
  }
  tile2_east {
    set tile [$block findInst u_tile2]
    lassign [$tile getLocation] x y
    $tile setPlacementStatus PLACED
    $tile setLocation [expr {$x + 5 * $units}] $y
    $tile setPlacementStatus FIRM
  }
  hold_cells {
    for {set index 0} {$index < $::env(COUNT)} {incr index} {
      odb::dbInst_create $block $delay hold[expr {900000 + $index}]
    }
  }
  crowded_tile {
    for {set index 0} {$index < $::env(COUNT)} {incr index} {
      odb::dbInst_create $block $delay crowd$index
    }
  }
  crowded_memory_band {
    set row1_bottom [[[$block findInst u_gain0/u_macro] getBBox] yMin]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box dx] > [[$block getCoreArea] dx] / 2 && [$box yMin] < $row1_bottom} break
    }
    for {set index 0} {$index < $::env(COUNT)} {incr index} {
      set inst [odb::dbInst_create $block $delay crowd$index]
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED
    }
  }
}
write_db $::env(BAD_ODB)
EOF

mutate() {
  local source=$1 fault=$2 count=$3 target=$4
  SOURCE_ODB=$source FAULT=$fault COUNT=$count BAD_ODB=$target \
    timeout 1800 openroad -no_init -no_splash -exit -threads 2 "$WORK/mutate.tcl" >"$target.log" 2>&1 && [ -s "$target" ]
}

failures=0
# expect_verdict CASE WANTED COMMAND...: run a check and compare its verdict with WANTED
expect_verdict() {
  local name=$1 wanted=$2
  shift 2
  local log="$WORK/$name.log"
  "$@" >"$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E "^(PASS|FAIL) " "$log" | tail -n 1)
  local got=FAIL
  if [ $status -eq 0 ] && [[ $verdict == PASS* ]]; then
    got=PASS
  fi
  if [ "$got" = "$wanted" ]; then
    echo "ok    $name: $got as expected (${verdict:-exit status $status})"
  else
    echo "WRONG $name: wanted $wanted, got $got (${verdict:-exit status $status}, log $log)"
    failures=$((failures + 1))
  fi
}
check() {
  timeout 1800 openroad -no_init -no_splash -exit -threads 2 "flow/checks/check_$1.tcl"
}
built() {
  if ! mutate "$@"; then
    echo "WRONG could not build $4 (log $4.log)"
    failures=$((failures + 1))
    return 1
  fi
}

# pins: tile 2 raised by 0.48 um
built "$TOP_ODB" tile2_north 0 "$WORK/top_tile2_north.odb" &&
  TOP_FINAL_ODB=$WORK/top_tile2_north.odb expect_verdict pins_tile2_north FAIL check pins
TOP_FINAL_ODB=$WORK/missing.odb expect_verdict pins_missing_db FAIL check pins

# channels: tile 2 moved 5 um east
built "$TOP_ODB" tile2_east 0 "$WORK/top_tile2_east.odb" &&
  TOP_FINAL_ODB=$WORK/top_tile2_east.odb expect_verdict channels_tile2_east FAIL check channels

# hold: 1,200 more hold cells in the tile, 2,000 more in the top
built "$TILE_ODB" hold_cells 1200 "$WORK/tile_hold.odb" &&
  TILE_FINAL_ODB=$WORK/tile_hold.odb TOP_FINAL_ODB=$TOP_ODB expect_verdict hold_tile FAIL check hold
built "$TOP_ODB" hold_cells 2000 "$WORK/top_hold.odb" &&
  TILE_FINAL_ODB=$TILE_ODB TOP_FINAL_ODB=$WORK/top_hold.odb expect_verdict hold_top FAIL check hold

# area: 6,000 more cells in the tile, 2,000 more in a row of the memory band
built "$TILE_ODB" crowded_tile 6000 "$WORK/tile_crowded.odb" &&
  TILE_FINAL_ODB=$WORK/tile_crowded.odb TOP_FINAL_ODB=$TOP_ODB expect_verdict area_tile FAIL check area
built "$TOP_ODB" crowded_memory_band 2000 "$WORK/top_crowded.odb" &&
  TILE_FINAL_ODB=$TILE_ODB TOP_FINAL_ODB=$WORK/top_crowded.odb expect_verdict area_memory_band FAIL check area

# drop: reports written here, holding only what the check reads
report() {
  mkdir -p "$WORK/$1"
  printf '{"name": "%s", "figures": {%s}}\n' "$2" "$3" > "$WORK/$1/report.json"
}
report tile_low clutter_tile '"ir_drop_pct": 0.9'
report tile_high clutter_tile '"ir_drop_pct": 1.2'
report top_full clutter_gen '"ir_drop_pct": 2.0'
report top_blank clutter_gen '"ir_drop_pct": null'
report top_missing_figure clutter_gen '"ir_drop_mv": 10.0'
report top_wrong_design clutter_tile '"ir_drop_pct": 0.1'
expect_verdict drop_within_budget PASS python3 scripts/check_drop.py --tile "$WORK/tile_low" --top "$WORK/top_full"
expect_verdict drop_over_budget FAIL python3 scripts/check_drop.py --tile "$WORK/tile_high" --top "$WORK/top_full"
expect_verdict drop_top_report_missing FAIL python3 scripts/check_drop.py --tile "$WORK/tile_low" --top "$WORK/top_absent"
expect_verdict drop_figure_missing FAIL python3 scripts/check_drop.py --tile "$WORK/tile_low" --top "$WORK/top_missing_figure"
expect_verdict drop_figure_blank FAIL python3 scripts/check_drop.py --tile "$WORK/tile_low" --top "$WORK/top_blank"
expect_verdict drop_wrong_design FAIL python3 scripts/check_drop.py --tile "$WORK/tile_low" --top "$WORK/top_wrong_design"

# sound inputs
export TILE_FINAL_ODB=$TILE_ODB TOP_FINAL_ODB=$TOP_ODB
for name in pins channels hold area; do
  expect_verdict "${name}_real" PASS check $name
done
if [ -r "$TILE_RUN/report.json" ] && [ -r "$TOP_RUN/report.json" ]; then
  expect_verdict drop_real PASS python3 scripts/check_drop.py --tile "$TILE_RUN" --top "$TOP_RUN"
else
  echo "not run drop_real: no report.json in $TILE_RUN or $TOP_RUN"
fi

echo
if [ $failures -gt 0 ]; then
  echo "selftest: $failures cases went the wrong way"
  exit 1
fi
echo "selftest: every case went as expected"
