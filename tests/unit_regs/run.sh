#!/bin/sh
# usage: run.sh [BUILD_DIR] [SEEDS]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit_regs}
seeds=${2:-"1 2 3 4 5 6 7 8"}
jobs=${BENCH_JOBS:-2}
status=0

cd "$root" || exit 1

for variant in files files_metastable; do
  work=$build/$variant
  mkdir -p "$work"

  if ! verilator --binary --timing --timescale 1ps/1ps -Wno-ZERODLY -j "$jobs" --top-module tb_regs \
      -f tests/unit_regs/$variant.f --Mdir "$work" -o tb_regs --x-initial unique --x-assign unique \
      > "$work/build.log" 2>&1; then
    echo "FAIL unit_regs $variant: build, see $work/build.log"
    status=1
    continue
  fi

  # the metastable model runs at random resolution and at its longest crossing time
  lates="0"
  if [ $variant = files_metastable ]; then
    lates="50 100"
  fi

  for late in $lates; do
    for seed in $seeds; do
      log=$work/late${late}_seed$seed.log
      "$work/tb_regs" +verilator+rand+reset+2 +verilator+seed+$seed +sync_late_percent=$late > "$log" 2>&1
      result=$?
      if [ $result -ne 0 ] || ! grep -q '^PASS unit_regs' "$log"; then
        echo "FAIL unit_regs $variant late $late seed $seed, see $log"
        status=1
      else
        echo "$(grep '^PASS unit_regs' "$log") ($variant, late $late, seed $seed)"
      fi
    done
  done
done

# wrappers and memory models
work=$build/wrappers
mkdir -p "$work"
if verilator --binary --timing --timescale 1ps/1ps -Wno-ZERODLY -j "$jobs" --top-module tb_wrappers \
    -f tests/unit_regs/files_wrappers.f --Mdir "$work" -o tb_wrappers > "$work/build.log" 2>&1 &&
    "$work/tb_wrappers" > "$work/run.log" 2>&1 && grep -q '^PASS unit_wrappers' "$work/run.log"; then
  grep '^PASS unit_wrappers' "$work/run.log"
else
  echo "FAIL unit_wrappers, see $work"
  status=1
fi

exit $status
