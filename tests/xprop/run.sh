#!/usr/bin/env bash
# Four-state check of the top
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/verify/xprop
mode=check
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    --selftest) mode=selftest; shift ;;
    *) echo "usage: run.sh [--build DIR] [--selftest]"; exit 2 ;;
  esac
done

iverilog=${IVERILOG:-iverilog}
vvp=${VVP:-vvp}
limit=${XPROP_TIMEOUT:-300}

if ! mkdir -p "$build"; then
  echo "XPROP FAIL: cannot make $build"
  exit 1
fi
build=$(cd "$build" && pwd)
cd "$root"

sources=(tests/xprop/xprop_tb.sv rtl/*.v rtl/macros/*.v tests/models/ICGx1_ASAP7_75t_R.v)

# Check the tools
for tool in "$iverilog" "$vvp" timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "xprop: $tool not found"
    echo "XPROP FAIL: missing tool"
    exit 1
  fi
done
echo "xprop: $("$iverilog" -V 2>&1 | head -n 1), build in $build"

# Compile one copy of the bench, given its name and defines
compile() {
  local name=$1
  shift
  echo "compiling $name${*:+ with $*}"
  if ! "$iverilog" -g2012 -Wall -s xprop_tb -o "$build/$name.vvp" "$@" "${sources[@]}" \
       > "$build/$name.compile.log" 2>&1; then
    grep -m 5 -i 'error' "$build/$name.compile.log"
    echo "$name: compile failed, see $build/$name.compile.log"
    return 1
  fi
}

# Run one copy, given the copy, a name for the run, whether to show its output, and plusargs
# Print the verdict line and return 0 only for a clean pass.
simulate() {
  local copy=$1 name=$2 show=$3
  shift 3
  local log=$build/$name.log
  local status
  echo "running $name: $copy${*:+ with $*}, limit $limit s"
  if [ "$show" = yes ]; then
    timeout "$limit" "$vvp" -n "$build/$copy.vvp" +cases="$root/tests/cases" "$@" 2>&1 | tee "$log"
    status=${PIPESTATUS[0]}
  else
    timeout "$limit" "$vvp" -n "$build/$copy.vvp" +cases="$root/tests/cases" "$@" > "$log" 2>&1
    status=$?
  fi
  if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, timed out after $limit s"
    return 1
  fi
  if [ "$status" -ne 0 ]; then
    echo "$name: FAIL, vvp exit $status"
    return 1
  fi
  if grep -q '^XPROP PASS$' "$log" && ! grep -q -E '^ERROR|XPROP FAIL' "$log"; then
    echo "$name: PASS"
    return 0
  fi
  echo "$name: FAIL, $(grep -c '^ERROR' "$log") errors, first: $(grep -m 1 '^ERROR' "$log")"
  return 1
}

# Check the design with each reset order
orders=(host_first core_first core_before_host)
if [ "$mode" = check ]; then
  passed=0
  failed=0
  if compile design; then
    for order in "${orders[@]}"; do
      if simulate design "design_$order" yes +order="$order"; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
      fi
    done
  else
    failed=${#orders[@]}
  fi
  echo "$passed passed, $failed failed"
  if [ "$failed" -eq 0 ]; then
    echo "XPROP PASS"
    exit 0
  fi
  echo "XPROP FAIL"
  exit 1
fi

# Self-test: each bad input must fail, and the design must still pass
caught=0
missed=0

expect_fail() {
  local name=$1 result=$2 detail=$3
  if [ "$result" -ne 0 ]; then
    echo "  caught  $name: $detail"
    caught=$((caught + 1))
  else
    echo "  MISSED  $name: $detail"
    missed=$((missed + 1))
  fi
}

# Force var_ready to X from power-up
compile break_var_ready -DXPROP_BREAK=var_ready && simulate break_var_ready break_var_ready no
result=$?
expect_fail break_var_ready "$result" "var_ready X from power-up"

# Force host_ack to Z once both resets are released
compile break_host_ack -DXPROP_BREAK=host_ack "-DXPROP_BREAK_VALUE=1'bz" -DXPROP_BREAK_PHASE=PHASE_IDLE \
  && simulate break_host_ack break_host_ack no
result=$?
if [ "$result" -ne 0 ] && ! grep -q '^  FAIL after reset' "$build/break_host_ack.log"; then
  echo "  the after-reset checkpoint did not report the fault"
  result=0
fi
expect_fail break_host_ack "$result" "host_ack Z after both resets are released"

# Force res_valid to X once the traffic starts
compile break_res_valid -DXPROP_BREAK=res_valid -DXPROP_BREAK_PHASE=PHASE_TRAFFIC \
  && simulate break_res_valid break_res_valid no
result=$?
if [ "$result" -ne 0 ] && ! grep -q '^  pass after reset' "$build/break_res_valid.log"; then
  echo "  the fault was reported before the traffic"
  result=0
fi
expect_fail break_res_valid "$result" "res_valid X during the traffic"

# Hold the host request flag at X from power-up until host_rst_n falls
compile break_request_flag -DXPROP_BREAK=u_host_port.request -DXPROP_BREAK_UNTIL_HOST_RESET \
  && simulate break_request_flag break_request_flag no +order=core_before_host
result=$?
if [ "$result" -ne 0 ] && ! grep -q '^  FAIL after reset' "$build/break_request_flag.log"; then
  echo "  the after-reset checkpoint did not report the fault"
  result=0
fi
expect_fail break_request_flag "$result" "request flag X until the host reset, core released first"

# Compile a bench with a syntax error
compile break_compile -DXPROP_BREAK_COMPILE && simulate break_compile break_compile no
expect_fail break_compile $? "compile error"

# Stall the clean bench past a short run time limit
compile design && limit=5 simulate design break_timeout no +stall
expect_fail break_timeout $? "run stalled past a 5 s limit"

# Run the whole script with a missing simulator
echo "running run.sh with IVERILOG=no-such-iverilog"
IVERILOG=no-such-iverilog bash "$root/tests/xprop/run.sh" --build "$build/missing_tool" > "$build/break_missing_tool.log" 2>&1
result=$?
expect_fail break_missing_tool "$result" "iverilog missing, run.sh exit $result"

# Check that the design itself still passes
control=1
if simulate design design_host_first no +order=host_first; then
  control=0
fi

echo "$caught of $((caught + missed)) bad inputs failed, and the design $([ $control -eq 0 ] && echo passes || echo FAILS)"
if [ "$missed" -eq 0 ] && [ "$control" -eq 0 ]; then
  echo "$((caught + 1)) passed, 0 failed"
  echo "XPROP SELFTEST PASS"
  exit 0
fi
echo "$caught passed, $((missed + control)) failed"
echo "XPROP SELFTEST FAIL"
exit 1
