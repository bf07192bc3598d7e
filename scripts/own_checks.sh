#!/usr/bin/env bash
# Project checks of the final databases and sign-off figures; one line per check and a count.
set -uo pipefail
cd "$(dirname "$0")/.."

export TILE_FINAL_ODB=${TILE_FINAL_ODB:-build/tile/6_final.odb}
export TOP_FINAL_ODB=${TOP_FINAL_ODB:-build/top/6_final.odb}
export TILE_SIGNOFF=${TILE_SIGNOFF:-build/signoff_tile_full}
export TOP_SIGNOFF=${TOP_SIGNOFF:-build/signoff_top_full}
LOGS=${OWN_CHECKS_LOGS:-build/own_checks/logs}
mkdir -p "$LOGS"

openroad_check() {
  timeout 1800 openroad -no_init -no_splash -exit -threads 2 "flow/checks/check_$1.tcl"
}

passed=0
failed=0
run() {
  local name=$1
  shift
  "$@" >"$LOGS/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E "^(PASS|FAIL) $name:" "$LOGS/$name.log" | tail -n 1)

  # A check that stops without its verdict line, or whose verdict and exit
  # status disagree, counts as failed.
  if [ $status -eq 0 ] && [[ $verdict == PASS* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    [ -n "$verdict" ] || verdict="FAIL $name: exit status $status without a verdict"
    [[ $verdict == FAIL* ]] || verdict="FAIL $name: exit status $status after '$verdict'"
  fi
  echo "$verdict"
  grep -E "^$name: " "$LOGS/$name.log" | sed 's/^/    /'
}

run pins openroad_check pins
run channels openroad_check channels
run hold openroad_check hold
run area openroad_check area
run drop python3 scripts/check_drop.py

echo "$passed passed, $failed failed (logs in $LOGS)"
[ $failed -eq 0 ]
