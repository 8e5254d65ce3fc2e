#!/bin/sh
# Lane unit test
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-/var/cache/lobelia/work/lane}
mkdir -p "$build"
cd "$root"

for interval in ${INTERVALS:-3 4 5 6}; do
  echo "== issue interval $interval"
  iverilog -g2012 -Wall -P lane_tb.INTERVAL="$interval" -s lane_tb -o "$build/lane_tb_$interval.vvp" \
    tests/lane/lane_tb.v rtl/mcs_lane*.v rtl/mcs_sram_128x64.v rtl/mcs_clock_gate.v \
    rtl/macros/fakeram7_128x64.v tests/models/ICGx1_ASAP7_75t_R.v
  vvp -n "$build/lane_tb_$interval.vvp" | tee "$build/lane_tb_$interval.log"
  grep -q ' 0 failed' "$build/lane_tb_$interval.log"
done
