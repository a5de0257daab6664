#!/bin/sh
# build the core bench at one lane count: tests/core/build.sh LANES
set -e
lanes=${1:-2}
out=${CORE_BUILD:-build/core}/l$lanes
mkdir -p $out
verilator --binary --timing -j ${BENCH_JOBS:-2} -Wno-fatal -Wno-lint -Wno-style -DLANES=$lanes \
  --top-module core_tb -Mdir $out -o core_tb \
  tests/core/core_tb.sv rtl/*.sv sim/*.sv > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }
echo built $out/core_tb
