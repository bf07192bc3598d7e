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
  "$@" >"$LOGS/$name.log" 2>&1
  verdict "$name" $?
}

verdict() {
  local name=$1
  if [ "$2" -eq 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (log: $LOGS/$name.log)"
    tail -n 20 "$LOGS/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# side_by_side "NAME COMMAND..." ...: the same, all started at once
# The checks below read the signed-off databases and write to folders of
# their own, so they can share the machine.
side_by_side() {
  local spec
  local names=()
  for spec in "$@"; do
    set -- $spec
    local name=$1
    shift
    echo "== $name: $*"
    names+=("$name")
    ( "$@" >"$LOGS/$name.log" 2>&1; echo $? >"$LOGS/$name.status" ) &
  done
  wait
  for name in "${names[@]}"; do
    verdict "$name" "$(cat "$LOGS/$name.status" 2>/dev/null || echo 1)"
  done
}

# tile
step tile_gds make tile-final tile-gds
step tile_signoff make tile-signoff
step tile_views make tile-abstract

# top
step top_gds make top-final top-gds
step top_signoff make top-signoff

# own checks and hand-off
side_by_side "handoff make handoff" "scan_shift make scan-sim" "four_state make four-state" \
  "flat_timing make flat-timing" "clock_sinks make clock-sinks" "antenna_strict make antenna-strict" \
  "own_checks make own-checks"

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
