#!/usr/bin/env bash
# Line, branch and toggle coverage of the RTL with the top bench
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/verify/coverage
jobs=3
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "usage: run.sh [--build DIR] [--jobs N]"; exit 2 ;;
  esac
done

limit=${COVERAGE_TIMEOUT:-300}

if ! mkdir -p "$build"; then
  echo "COVERAGE FAIL: cannot make $build"
  exit 1
fi
build=$(cd "$build" && pwd)
cd "$root"

# Check the tools
for tool in verilator verilator_coverage python3 timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "coverage: $tool not found"
    echo "COVERAGE FAIL: missing tool"
    exit 1
  fi
done
echo "coverage: $(verilator --version), build in $build"

# Require the Verilator that the bench and the summary were checked with
# Verilator 5.032 writes no point types into its coverage file, and the bench fails under it.
version=$(verilator --version | awk '{print $2}')
if [ "$(printf '%s\n' 5.046 "$version" | sort -V | head -n 1)" != 5.046 ]; then
  echo "COVERAGE FAIL: Verilator $version is older than 5.046"
  exit 1
fi

# Take the sign-off bench runs, then the runs not yet on that list
extra_runs=(
  "+test=long_run +seed=12 +timeout_us=1000"
)
mapfile -t runs < <(python3 - "${extra_runs[@]}" <<'EOF'
import json
import sys

runs = json.load(open("designs/lobelia_mcs.json"))["bench"]["plusargs"]
for run in sys.argv[1:]:
    if run not in runs:
        runs.append(run)
print("\n".join(runs))
EOF
)
if [ "${#runs[@]}" -eq 0 ]; then
  echo "COVERAGE FAIL: no bench runs found"
  exit 1
fi
echo "coverage: ${#runs[@]} runs"

# Build the bench with line and toggle coverage, unless the last build is newer than every source
sources=(rtl/*.v rtl/macros/*.v tests/models/ICGx1_ASAP7_75t_R.v tb/lobelia_mcs_tb.sv)
binary=$build/obj/bench
if [ -x "$binary" ] && [ -z "$(find "${sources[@]}" tests/coverage/run.sh -newer "$binary")" ]; then
  echo "bench is up to date"
else
  echo "building the bench with coverage, $jobs threads, a few minutes"
  rm -rf "$build/obj"
  if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" \
       -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
       --x-initial unique --x-assign unique \
       --coverage-line --coverage-toggle \
       --top-module lobelia_mcs_tb --Mdir "$build/obj" -o bench \
       -CFLAGS -O1 -Irtl -Irtl/macros \
       "${sources[@]}" > "$build/build.log" 2>&1; then
    grep -m 5 '%Error' "$build/build.log"
    echo "build failed, see $build/build.log"
    echo "0 passed, ${#runs[@]} failed"
    echo "COVERAGE FAIL: bench build"
    exit 1
  fi
fi

# Run one entry, keep its coverage file and print its verdict
run_one() {
  local args=$1
  local name
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  local log=$build/runs/$name.log
  local data=$build/runs/$name.dat
  local status verdict last
  rm -f "$data"
  # shellcheck disable=SC2086
  timeout "$limit" "$build/obj/bench" +verilator+seed+1 $args +period_ns=1.06667 \
    +verilator+coverage+file+"$data" > "$log" 2>&1
  status=$?
  last=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -s "$data" ] \
     && ! grep -q -E 'BENCH FAIL|%Error|%Warning.*readmem' "$log"; then
    verdict=PASS
  elif [ "$status" -eq 124 ]; then
    verdict="FAIL timed out after $limit s"
  else
    verdict=FAIL
  fi
  printf '%-48s %s\n' "$name" "$verdict"
}
export -f run_one
export build limit

# Run the entries side by side
rm -rf "$build/runs"
mkdir -p "$build/runs"
echo "running, $jobs at a time"
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "{}"' | tee "$build/verdicts.txt"
passed=$(grep -c ' PASS$' "$build/verdicts.txt")
failed=$(grep -c ' FAIL' "$build/verdicts.txt")

# Merge the runs that passed and annotate the sources
# A failed run's coverage is left out of the figures, and the run is listed as a miss.
mapfile -t data < <(grep ' PASS$' "$build/verdicts.txt" | awk '{print $1}' | sed "s|^|$build/runs/|; s|$|.dat|")
if [ "${#data[@]}" -eq 0 ]; then
  echo "$passed passed, $failed failed"
  echo "COVERAGE FAIL: no run passed"
  exit 1
fi
echo "merging ${#data[@]} coverage files"
rm -f "$build/merged.dat"
verilator_coverage --write "$build/merged.dat" "${data[@]}" > "$build/merge.log" 2>&1
rm -rf "$build/annotate"
verilator_coverage --annotate "$build/annotate" --annotate-min 1 "$build/merged.dat" > "$build/annotate.log" 2>&1
echo "annotated sources in $build/annotate, lines marked %000000 were never reached"

# Summarize the RTL
python3 tests/coverage/summarize.py "$build/merged.dat" --root "$root" \
  --explained tests/coverage/unreachable.txt --table "$build/table.rst" \
  --uncovered "$build/uncovered.txt" --toggles "$build/toggles.txt" | tee "$build/summary.txt"
summary=${PIPESTATUS[0]}

# Check that the summary fails on bad inputs
echo "checking that the summary fails on bad inputs"
checks_caught=0
python3 tests/coverage/summarize.py "$build/no-such-file.dat" > "$build/check_missing.log" 2>&1 \
  || checks_caught=$((checks_caught + 1))
one_run=${data[0]}
for candidate in "${data[@]}"; do
  [ "$(stat -c %s "$candidate")" -lt "$(stat -c %s "$one_run")" ] && one_run=$candidate
done
python3 tests/coverage/summarize.py "$one_run" --root "$root" \
  --explained tests/coverage/unreachable.txt > "$build/check_one_run.log" 2>&1 \
  || checks_caught=$((checks_caught + 1))
: > "$build/empty_explained.txt"
python3 tests/coverage/summarize.py "$build/merged.dat" --root "$root" \
  --explained "$build/empty_explained.txt" > "$build/check_unexplained.log" 2>&1 \
  || checks_caught=$((checks_caught + 1))
echo "  $checks_caught of 3 bad inputs failed: no data, one run alone ($(basename "$one_run" .dat)), no reviewed list"

echo "$passed passed, $failed failed"
if [ "$failed" -eq 0 ] && [ "$summary" -eq 0 ] && [ "$checks_caught" -eq 3 ]; then
  echo "COVERAGE PASS"
  exit 0
fi
echo "COVERAGE FAIL"
exit 1
