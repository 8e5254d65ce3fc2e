#!/bin/bash
# Lane configuration proof
#
# run.sh [--build DIR]             prove the register file's lane configuration timing
# run.sh --selftest [--build DIR]  prove it on register files with known faults, which must fail

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/formal
selftest=0
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2;;
    --selftest) selftest=1; shift;;
    *) echo "formal: unknown argument $1"; exit 2;;
  esac
done
for tool in sby yosys-smtbmc yices-smt2; do
  command -v "$tool" >/dev/null || { echo "formal: $tool is not installed"; exit 1; }
done
mkdir -p "$build"

# Prove one copy of the RTL and print its status: prove NAME RTL_DIR
prove() {
  local name=$1 rtl=$2
  local work=$build/$name
  rm -rf "$work" "$work.sby"
  sed -e "s#@RTL@#$rtl#g" -e "s#@MODELS@#$root/tests/models#g" -e "s#@HERE@#$here#g" \
    "$here/lane_configuration.sby" > "$work.sby"
  echo "formal: $name, proving" >&2
  (cd "$build" && timeout 900 sby -f "$name.sby" prove > "$name.log" 2>&1) || true
  if grep -q "DONE (PASS" "$build/$name.log"; then
    echo pass
  elif grep -q "DONE (FAIL" "$build/$name.log"; then
    echo fail
  else
    echo undecided
  fi
}

if [ $selftest = 0 ]; then
  status=$(prove lane_configuration "$root/rtl")
  echo "formal: lane_configuration $status ($build/lane_configuration.log)"
  [ "$status" = pass ]
  exit
fi

# Each fault must make the proof fail
# unlocked: writes of the start spot go through while a run is busy.
# early: the start pulse leaves the register file one edge earlier.
failed=0
for fault in unlocked early; do
  rtl=$build/rtl_$fault
  rm -rf "$rtl"
  mkdir -p "$rtl"
  cp "$root/rtl/mcs_sync.v" "$root/rtl/mcs_clock_gate.v" "$rtl/"
  case $fault in
    unlocked) expression='s/wire locked = busy & (/wire locked = 1'"'"'b0 \& (/';;
    early) expression='s/^  wire start = local_write & is_control & access_data\[0\] & ~busy;/  wire start = perform \& ~busy;/';;
  esac
  sed -e "$expression" "$root/rtl/mcs_top_register_file.v" > "$rtl/mcs_top_register_file.v"
  if cmp -s "$root/rtl/mcs_top_register_file.v" "$rtl/mcs_top_register_file.v"; then
    echo "formal: fault $fault did not apply"
    failed=1
    continue
  fi
  status=$(prove "fault_$fault" "$rtl")
  echo "formal: fault $fault, proof $status"
  [ "$status" = fail ] || failed=1
done
exit $failed
