#!/usr/bin/env bash
# Build and run the top-level testbench with Verilator
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-/var/cache/lobelia/work/tb}
jobs=${BENCH_JOBS:-4}
cd "$root"
mkdir -p "$build"

# Runs of the bench, one plusargs entry each
runs=(
  "+test=workload +seed=1"
  "+test=registers +seed=2"
  "+test=tworuns +seed=3"
  "+test=core_reset +seed=4"
  "+test=host_reset +seed=5"
  "+test=min_resets +seed=6"
  "+test=reset_transfer +seed=7"
  "+test=reset_phase +seed=8"
  "+test=edges +seed=9"
  "+test=backpressure +seed=10"
  "+test=conflicts +seed=11"
  "+test=long_run +seed=12 +timeout_us=1000"
)

# Build
echo "building in $build"
verilator --binary --timing --timescale 1ns/1ps -j "$jobs" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique \
  --top-module lobelia_mcs_tb --Mdir "$build/obj" -o bench \
  -CFLAGS -O1 -Irtl -Irtl/macros \
  rtl/*.v rtl/macros/*.v tests/models/ICGx1_ASAP7_75t_R.v tb/lobelia_mcs_tb.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run one entry and print its verdict
run_one() {
  local args=$1
  local name
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  local log="$build/run.$name.log"
  local start end verdict
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/bench" +verilator+seed+1 $args ${BENCH_ARGS:-} +period_ns=1.06667 > "$log" 2>&1
  end=$(date +%s.%N)
  last=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Warning.*readmem' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  printf '%-32s %s %6.1f s  %s\n' "$name" "$verdict" "$(echo "$end - $start" | bc)" \
    "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
}
export -f run_one
export build

# Run the entries side by side and count verdicts
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "{}"' | tee "$build/verdicts.txt"
passed=$(grep -c ' PASS ' "$build/verdicts.txt")
failed=$(grep -c ' FAIL ' "$build/verdicts.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
