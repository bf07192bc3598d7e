#!/usr/bin/env bash
# The hand-off check must fail on a truncated LEF and on a truncated Liberty view.
set -uo pipefail
cd "$(dirname "$0")/.."

if [ ! -f build/handoff/MANIFEST.txt ]; then
  echo "no hand-off in build/handoff: run 'make handoff' first"
  exit 1
fi
bad=build/handoff_test/bad
failed=0

# damage FILE to half its size in a copy of the hand-off, then expect the check to fail with MESSAGE
expect_failure() {
  local file=$1 message=$2
  rm -rf "$bad"
  mkdir -p "$bad"
  for view in build/handoff/*.*; do
    ln -s "$(realpath "$view")" "$bad/"
  done
  rm "$bad/$file"
  head -c $(( $(stat -c %s "build/handoff/$file") / 2 )) "build/handoff/$file" > "$bad/$file"
  if make -s handoff-check HANDOFF="$bad" > "${bad}_$file.log" 2>&1; then
    echo "a truncated $file passed the check"
    failed=1
  elif grep -q "$message" "${bad}_$file.log"; then
    echo "a truncated $file was caught: $(grep -m1 "$message" "${bad}_$file.log")"
  else
    echo "a truncated $file failed the check, but not as expected:"
    tail -5 "${bad}_$file.log"
    failed=1
  fi
}

expect_failure clutter_gen.lef "ODB-0292"
expect_failure clutter_tile_fast.lib "syntax error"
exit $failed
