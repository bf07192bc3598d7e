#!/usr/bin/env bash
# Rebuild both levels to GDS, sign them off and run the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/signoff_all
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

# step NAME COMMAND...: run in order, log to build/signoff_all/NAME.log
step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" >"$LOGS/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (log: $LOGS/$name.log)"
    tail -n 20 "$LOGS/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# tile
step tile_gds make tile-final tile-gds
step tile_signoff make tile-signoff
step tile_views make tile-abstract

# top
step top_gds make top-final top-gds
step top_signoff make top-signoff
step handoff make handoff

# own checks
step scan_shift make scan-sim
step four_state make four-state
step flat_timing make flat-timing
step clock_sinks make clock-sinks
step antenna_strict make antenna-strict
step own_checks make own-checks

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
