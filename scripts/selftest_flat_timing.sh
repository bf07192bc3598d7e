#!/usr/bin/env bash
# The flat timing and clock sink checks must fail on bad copies of their inputs.
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=build/flat/selftest
rm -rf "$work"
mkdir -p "$work"

top_netlist=${FLAT_TOP_NETLIST:-build/signoff_top_full/layout/final.v}
tile_netlist=${FLAT_TILE_NETLIST:-build/signoff_tile_full/layout/final.v}
tile_spef_fast=${FLAT_TILE_SPEF_FAST:-build/signoff_tile_full/parasitics/fast_1p32V_m40C.spef}
sdc=${FLAT_SDC:-flow/constraints/clutter_gen.sdc}
for file in "$top_netlist" "$tile_netlist" "$tile_spef_fast" "$sdc"; do
  if [[ ! -r $file ]]; then
    echo "FAIL selftest_flat_timing: input $file is missing"
    exit 1
  fi
done

# bad inputs
# A latency on a tile's clock pin makes the clock ideal below it, so that
# tile launches and captures about 2 ns early.
cp "$sdc" "$work/tile_latency.sdc"
echo 'set_clock_latency 0.3 [get_pins u_tile1/clk]' >>"$work/tile_latency.sdc"

# The top cell that drives tile 2's clock pin becomes a delay cell, which
# keeps its pin names, so the SPEF still annotates it.
python3 - "$top_netlist" "$work/tile_clock_delay.v" <<'EOF' || { echo "FAIL selftest_flat_timing: no delay-cell copy of $top_netlist"; exit 1; }
import re
import sys

text = open(sys.argv[1]).read()
net = re.search(r'clutter_tile\s+u_tile2\s*\(.*?\.clk\(\s*(\S+?)\s*\)', text, re.S).group(1)
driver = re.compile(r'(\n\s*)sg13g2_buf_\d+(\s+\S+\s*\((?:(?!\);).)*?\.X\(\s*' + re.escape(net) + r'\s*\))', re.S)
text, count = driver.subn(r'\1sg13g2_dlygate4sd3_1\2', text, count=1)
if count != 1:
    sys.exit(f'no buffer drives {net}')
open(sys.argv[2], 'w').write(text)
print(f'tile_clock_delay.v: the buffer on {net} is now sg13g2_dlygate4sd3_1')
EOF

# The tile's SPEF cut after its first net, and a tile netlist under another
# name
awk '{ print } /^\*D_NET/ { found = 1 } found && /^\*END/ { exit }' "$tile_spef_fast" >"$work/tile_one_net.spef"
sed 's/^module clutter_tile /module clutter_tile_renamed /' "$tile_netlist" >"$work/tile_renamed.v"

# check SCRIPT LOG [VARIABLE=VALUE...]: run one check, keep its exit status
check() {
  local script=$1 log=$2
  shift 2
  env "$@" sta -no_init -no_splash -threads 4 -exit "$script" >"$log" 2>&1
  echo $? >"$log.status"
}

verdict() {
  tail -n 1 "$1"
}

# slack of a boundary group in a flat timing log: LOG GROUP KIND CORNER
slack() {
  awk -v key="$2 $3 $4" '{ line = $0; gsub(/ +/, " ", line); sub(/^ /, "", line)
    if (index(line, key " ") == 1) { split(substr(line, length(key) + 2), words, " "); print words[1]; exit } }' "$1"
}

# first number after TEXT in a log
figure() {
  grep -F -m 1 -- "$2" "$1" | sed "s/.*$2 *//" | awk '{ print $1 }'
}

below() {
  awk -v a="$1" -v b="$2" 'BEGIN { exit !(a != "" && b != "" && a + 0 < b + 0) }'
}

caught=0
missed=0
report() {
  local name=$1 ok=$2 detail=$3 word=${4:-caught}
  if [[ $ok == yes ]]; then
    echo "case $name: $word, $detail"
    caught=$((caught + 1))
  else
    echo "case $name: NOT CAUGHT, $detail"
    missed=$((missed + 1))
  fi
}

flat=flow/checks/flat_timing.tcl
sinks=flow/checks/clock_sinks.tcl

# good inputs
check $flat "$work/flat_good.log" FLAT_MODE=func
check $sinks "$work/sinks_good.log"
for log in flat_good sinks_good; do
  status=$(cat "$work/$log.log.status")
  if [[ $status != [01] ]] || ! verdict "$work/$log.log" | grep -qE '^(PASS|FAIL) '; then
    echo "FAIL selftest_flat_timing: $log ended without a verdict (exit $status, log $work/$log.log)"
    exit 1
  fi
  echo "good inputs, $log: $(verdict "$work/$log.log")"
done

# flat timing with the latency on u_tile1's clock pin
check $flat "$work/flat_latency.log" FLAT_MODE=func FLAT_CORNERS=slow FLAT_SDC="$work/tile_latency.sdc"
good=$(slack "$work/flat_good.log" "u_tile1 to u_tile2" hold slow)
bad=$(slack "$work/flat_latency.log" "u_tile1 to u_tile2" hold slow)
ok=no
if [[ $(cat "$work/flat_latency.log.status") == 1 ]] && verdict "$work/flat_latency.log" | grep -q 'u_tile1 to u_tile2 hold' \
    && below "$bad" 0 && below "$bad" "$(awk -v g="$good" 'BEGIN { print g - 0.5 }')"; then
  ok=yes
fi
report tile_latency_flat $ok "u_tile1 to u_tile2 hold at slow $good ns on good inputs, $bad ns with the latency"

# flat timing with a delay cell on u_tile2's clock net: the neighbour hold
# margin must drop, whether or not it goes negative
check $flat "$work/flat_delay.log" FLAT_MODE=func FLAT_CORNERS=fast FLAT_TOP_NETLIST="$work/tile_clock_delay.v"
good=$(slack "$work/flat_good.log" "u_tile1 to u_tile2" hold fast)
bad=$(slack "$work/flat_delay.log" "u_tile1 to u_tile2" hold fast)
ok=no
if [[ $(cat "$work/flat_delay.log.status") == [01] ]] && below "$bad" "$(awk -v g="$good" 'BEGIN { print g - 0.2 }')"; then
  ok=yes
fi
report tile_clock_delay_flat $ok "u_tile1 to u_tile2 hold at fast $good ns on good inputs, $bad ns with the delay cell ($(verdict "$work/flat_delay.log" | cut -c 1-4))" seen

# flat timing with a tile SPEF that holds one net
check $flat "$work/flat_one_net.log" FLAT_MODE=func FLAT_CORNERS=fast FLAT_TILE_SPEF_FAST="$work/tile_one_net.spef"
ok=no
if [[ $(cat "$work/flat_one_net.log.status") == 1 ]] && verdict "$work/flat_one_net.log" | grep -q 'loaded nets without full parasitics' \
    && ! verdict "$work/flat_good.log" | grep -q 'loaded nets without full parasitics'; then
  ok=yes
fi
report tile_spef_one_net $ok "$(grep -m 1 'Parasitics fast  u_tile0' "$work/flat_one_net.log" | sed 's/^ *//')"

# flat timing with a tile netlist that does not define clutter_tile
check $flat "$work/flat_renamed.log" FLAT_MODE=func FLAT_CORNERS=slow FLAT_TILE_NETLIST="$work/tile_renamed.v"
ok=no
if [[ $(cat "$work/flat_renamed.log.status") == 1 ]] && verdict "$work/flat_renamed.log" | grep -q 'do not link'; then
  ok=yes
fi
report tile_netlist_renamed $ok "$(verdict "$work/flat_renamed.log" | cut -c 1-160)"

# clock sinks with the latency on u_tile1's clock pin
check $sinks "$work/sinks_latency.log" FLAT_SDC="$work/tile_latency.sdc"
ok=no
if [[ $(cat "$work/sinks_latency.log.status") == 1 ]] && verdict "$work/sinks_latency.log" | grep -q 'clk sinks with an ideal clock [1-9]' \
    && ! verdict "$work/sinks_good.log" | grep -q 'sinks with an ideal clock'; then
  ok=yes
fi
report tile_latency_sinks $ok "$(grep -m 1 'clk sinks with an ideal clock' "$work/sinks_latency.log" | sed 's/^ *//')"

# clock sinks with a delay cell on u_tile2's clock net
check $sinks "$work/sinks_delay.log" FLAT_TOP_NETLIST="$work/tile_clock_delay.v"
good=$(figure "$work/sinks_good.log" "clk tile pin spread")
bad=$(figure "$work/sinks_delay.log" "clk tile pin spread")
ok=no
if [[ $(cat "$work/sinks_delay.log.status") == 1 ]] && verdict "$work/sinks_delay.log" | grep -q 'clk tile pin spread' \
    && below "$(awk -v g="$good" 'BEGIN { print g + 0.2 }')" "$bad"; then
  ok=yes
fi
report tile_clock_delay_sinks $ok "clk tile pin spread $good ns on good inputs, $bad ns with the delay cell"

if ((missed)); then
  echo "FAIL selftest_flat_timing: $missed of $((caught + missed)) bad inputs not seen, logs in $work"
  exit 1
fi
echo "PASS selftest_flat_timing: all $caught bad inputs seen, five of them failing the check, logs in $work"
