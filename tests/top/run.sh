#!/bin/sh
# Top smoke test

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top}
mkdir -p "$build"

# Use partition models from PARTITION_MODELS if given, else the RTL
if [ -n "$PARTITION_MODELS" ]; then
  partitions=$(ls "$PARTITION_MODELS"/mcs_lane*.v "$PARTITION_MODELS"/mcs_surface*.v)
  echo "partitions from $PARTITION_MODELS"
else
  partitions=$(ls "$root"/rtl/mcs_lane*.v "$root"/rtl/mcs_surface*.v)
  echo "partitions from rtl"
fi

echo "compiling"
iverilog -g2005 -o "$build/top_tb.vvp" -s top_tb \
  "$root/tests/top/top_tb.v" \
  "$root"/rtl/lobelia_mcs.v \
  "$root"/rtl/mcs_top_*.v \
  "$root"/rtl/mcs_sync.v \
  "$root"/rtl/mcs_clock_gate.v \
  "$root"/rtl/mcs_sram_*.v \
  "$root"/rtl/macros/*.v \
  "$root"/tests/models/ICGx1_ASAP7_75t_R.v \
  $partitions

echo "running the smoke sequence"
vvp -n "$build/top_tb.vvp" | tee "$build/top_tb.log"

echo "running the power-up case"
vvp -n "$build/top_tb.vvp" +power_up_request | tee "$build/top_power_up.log"

# Pass only if each run reports its checks with none failed
status=0
for log in "$build/top_tb.log" "$build/top_power_up.log"; do
  if ! grep -q "^[1-9][0-9]* passed, 0 failed$" "$log"; then
    echo "FAIL: $log"
    status=1
  fi
done
if [ "$status" -eq 0 ]; then
  echo "top: smoke sequence and power-up case pass"
fi
exit $status
