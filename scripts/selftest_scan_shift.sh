#!/usr/bin/env bash
# The scan shift check must fail on netlist copies with a cut chain or two swapped SCD pins.
set -uo pipefail
cd "$(dirname "$0")/.."

TILE_NETLIST=${TILE_NETLIST:-build/signoff_tile_full/layout/final.v}
TOP_NETLIST=${TOP_NETLIST:-build/top/6_final.v}
SELFTEST_BUILD=${SELFTEST_BUILD:-build/verify/selftest_scan_shift}
export TILE_NETLIST TOP_NETLIST

fail() {
  echo "FAIL selftest_scan_shift: $*"
  exit 1
}

for file in "$TILE_NETLIST" "$TOP_NETLIST"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
rm -rf "$SELFTEST_BUILD"
mkdir -p "$SELFTEST_BUILD"

# Bad copies
# cut: the SCD pin of one flop is tied low. swap: two flops take each
# other's SCD net. The flops are picked by their order in the file.
edit_scan_data() {
  python3 - "$@" <<'PYTHON'
import re
import sys

source, target, mode, *picks = sys.argv[1:]
text = open(source).read()
pins = list(re.finditer(r"\.SCD\(([^()]*)\)", text))
chosen = [pins[int(pick)] for pick in picks]
if mode == "cut":
    replacements = {chosen[0].start(): ".SCD(1'b0)"}
else:
    replacements = {chosen[0].start(): chosen[1].group(0), chosen[1].start(): chosen[0].group(0)}
pieces = []
last = 0
for match in pins:
    if match.start() in replacements:
        pieces += [text[last:match.start()], replacements[match.start()]]
        last = match.end()
        owner = text.rfind("sg13g2_", 0, match.start())
        print(f"{mode}: {text[owner:match.end()].split('(')[0].split()[1]} {match.group(0)}"
              f" -> {replacements[match.start()]}")
open(target, "w").write("".join(pieces) + text[last:])
PYTHON
}

run_bad_case() {
  local name=$1 level=$2 tile=$3 top=$4
  local log=$SELFTEST_BUILD/$name.log
  if TILE_NETLIST=$tile TOP_NETLIST=$top SCAN_LEVELS=$level SCAN_BUILD=$SELFTEST_BUILD/$name \
      scripts/scan_shift_sim.sh > "$log" 2>&1; then
    echo "case $name: the check passed a bad netlist (see $log)"
    return 1
  fi
  # The bench must see the fault by itself: no shift delay reproduces the
  # chain's input at its scan_out.
  if ! grep -q "^SCAN $level chain .* measured no delay, .*FAIL$" "$log"; then
    echo "case $name: the check failed, but the shift simulation alone did not (see $log)"
    grep "trace error\|^FAIL" "$log"
    return 1
  fi
  echo "case $name: failed as expected"
  grep "trace error\|^SCAN $level chain .*FAIL$\|^FAIL" "$log" | sed 's/^/  /'
}

failures=0
edit_scan_data "$TILE_NETLIST" "$SELFTEST_BUILD/tile_cut.v" cut 500 || fail "no cut copy of $TILE_NETLIST"
run_bad_case tile_cut clutter_tile "$SELFTEST_BUILD/tile_cut.v" "$TOP_NETLIST" || failures=$((failures + 1))

edit_scan_data "$TILE_NETLIST" "$SELFTEST_BUILD/tile_swap.v" swap 100 1000 || fail "no swapped copy of $TILE_NETLIST"
run_bad_case tile_swap clutter_tile "$SELFTEST_BUILD/tile_swap.v" "$TOP_NETLIST" || failures=$((failures + 1))

edit_scan_data "$TOP_NETLIST" "$SELFTEST_BUILD/top_cut.v" cut 300 || fail "no cut copy of $TOP_NETLIST"
run_bad_case top_cut clutter_gen "$TILE_NETLIST" "$SELFTEST_BUILD/top_cut.v" || failures=$((failures + 1))

# Good netlists
good_log=$SELFTEST_BUILD/good.log
if SCAN_BUILD=$SELFTEST_BUILD/good scripts/scan_shift_sim.sh > "$good_log" 2>&1; then
  echo "case good: $(tail -n 1 "$good_log")"
else
  echo "case good: the check failed on the real netlists (see $good_log)"
  tail -n 1 "$good_log"
  failures=$((failures + 1))
fi

[ "$failures" -eq 0 ] || fail "$failures of 4 cases went wrong"
echo "PASS selftest_scan_shift: cut tile chain, swapped tile SCD pins and cut top chain all failed, real netlists pass"
