#!/usr/bin/env bash
# Landing checks, run in parallel groups; prints one result line per check and a count.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

passed=0
failed=0
failures=()

# step NAME COMMAND...: run in the background, log to build/ci/NAME.log
declare -A pids
step() {
  local name=$1
  shift
  ( "$@" ) >"$LOGS/$name.log" 2>&1 &
  pids[$name]=$!
}

collect() {
  local name
  for name in "$@"; do
    if wait "${pids[$name]}"; then
      echo "PASS $name"
      passed=$((passed + 1))
    else
      echo "FAIL $name (log: $LOGS/$name.log)"
      tail -n 15 "$LOGS/$name.log" | sed 's/^/    /'
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
}

# signoff exits 0 for PASS, OPEN and PARTIAL, and 1 for FAIL
signoff_only() {
  signoff run "$1" --only "$2" --out "$3" -j 4
}

# group 1: model, benches and the tile flow side by side
# Only one make at a time runs the tile's stages, so the tile's early views are
# written here and not beside the tile check's own make in group 2.
step model bash -c 'python3 model/clutter_model.py --check tests/cases && python3 -m pytest -q -p no:cacheprovider tests/test_model.py'
step model_bad scripts/selftest_model_check.sh
step tile_bench signoff_only signoff/clutter_tile.toml lock,design,bench,coverage build/ci/tile_bench
step top_bench signoff_only signoff/clutter_gen.toml lock,design,bench,coverage build/ci/top_bench
step tile_flow bash -c 'make tile-place tile-check tile-early && make tile-abstract TILE_VIEW_STAGE=3_place'
step four_state bash -c 'make -s four-state && make -s selftest-four-state'
collect model model_bad tile_bench top_bench tile_flow four_state

# group 2: mutants of both levels, the tile check on bad inputs and the top's early run
step tile_mutants signoff_only signoff/clutter_tile.toml mutants build/ci/tile_mutants
step top_mutants signoff_only signoff/clutter_gen.toml mutants build/ci/top_mutants
step tile_check_bad scripts/selftest_tile_check.sh
step top_early bash -c 'make top-early top-check && scripts/selftest_top_check.sh'
collect tile_mutants top_mutants tile_check_bad top_early

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
