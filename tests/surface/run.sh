#!/bin/sh
# Surface partition unit test
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-/var/cache/lobelia/work/surface}
mkdir -p "$build"

echo "Compiling the surface testbench into $build"
iverilog -g2012 -o "$build/surface_tb.vvp" -s surface_tb \
  "$root/tests/surface/surface_tb.v" \
  "$root"/rtl/mcs_surface*.v \
  "$root/rtl/mcs_sram_256x64.v" \
  "$root/rtl/mcs_clock_gate.v" \
  "$root/rtl/macros/fakeram_256x64.v" \
  "$root/tests/models/ICGx1_ASAP7_75t_R.v"

echo "Running"
cd "$build"
vvp -n "$build/surface_tb.vvp" | tee "$build/surface_tb.log"

grep -q ' passed, 0 failed' "$build/surface_tb.log"
