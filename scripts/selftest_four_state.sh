#!/usr/bin/env bash
# The four-state check must fail on RTL copies in which one control register loses its reset.
set -uo pipefail
cd "$(dirname "$0")/.."

SELFTEST_BUILD=${SELFTEST_BUILD:-build/verify/selftest_four_state}

fail() {
  echo "FAIL selftest_four_state: $*"
  exit 1
}

rm -rf "$SELFTEST_BUILD"
mkdir -p "$SELFTEST_BUILD"

# One bad copy of rtl/ per case
# The register keeps its own value in place of its reset value, so it
# leaves reset unknown.
run_bad_case() {
  local name=$1 file=$2 old=$3 new=$4 output=$5
  local copy=$SELFTEST_BUILD/$name/rtl
  local log=$SELFTEST_BUILD/$name.log
  mkdir -p "$copy"
  cp rtl/*.sv "$copy/"
  sed -i "s/$old/$new/" "$copy/$file"
  if [ "$(diff "rtl/$file" "$copy/$file" | grep -c '^>')" -ne 1 ]; then
    echo "case $name: the edit of $file did not change exactly one line"
    return 1
  fi
  if FOUR_STATE_RTL=$copy FOUR_STATE_BUILD=$SELFTEST_BUILD/$name/build scripts/four_state_sim.sh > "$log" 2>&1; then
    echo "case $name: the check passed a bad copy (see $log)"
    return 1
  fi
  if ! grep -q "^FOUR_STATE control $output: [1-9][0-9]* unknown samples" "$log"; then
    echo "case $name: the check failed, but not on $output (see $log)"
    tail -n 1 "$log"
    return 1
  fi
  echo "case $name: failed as expected ($file: '$old' became '$new')"
  grep "^FOUR_STATE control .*: [1-9][0-9]* unknown\|^FAIL" "$log" | sed 's/^/  /'
}

failures=0
run_bad_case core_ready reset_controller.sv "core_ready <= 1'b0;" "core_ready <= core_ready;" load_ready \
  || failures=$((failures + 1))
run_bad_case ring_ready reset_controller.sv "ring_ready <= 1'b0;" "ring_ready <= ring_ready;" ring_in_ready \
  || failures=$((failures + 1))
run_bad_case fifo_count output_fifo.sv "count <= '0;" "count <= count;" out_valid \
  || failures=$((failures + 1))

# Real RTL
good_log=$SELFTEST_BUILD/good.log
if FOUR_STATE_BUILD=$SELFTEST_BUILD/good scripts/four_state_sim.sh > "$good_log" 2>&1; then
  echo "case good: $(tail -n 1 "$good_log")"
else
  echo "case good: the check failed on the real RTL (see $good_log)"
  tail -n 1 "$good_log"
  failures=$((failures + 1))
fi

[ "$failures" -eq 0 ] || fail "$failures of 4 cases went wrong"
echo "PASS selftest_four_state: lost resets of core_ready, ring_ready and the output FIFO count all failed, real RTL passes"
