#!/bin/bash
# stream unit testbenches in Verilator; exits non-zero unless every run passes
set -u
here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../rtl
sim=$here/../../sim
build=${BUILD:-$here/../../build/streams}
mkdir -p "$build"
status=0

compile() {
  local top=$1
  shift
  verilator --binary --timing -j "${BENCH_JOBS:-1}" -Wno-INITIALDLY -Wno-WIDTHEXPAND --top-module "$top" \
    -Mdir "$build/obj_$top" -o sim "$here/$top.sv" "$@" > "$build/$top.build.log" 2>&1 \
    || { echo "FAIL $top: build, see $build/$top.build.log"; status=1; return 1; }
}

run() {
  local top=$1
  shift
  local log
  log=$("$build/obj_$top/sim" "$@" 2>&1)
  local line
  line=$(echo "$log" | grep -E '^(PASS|FAIL)' | head -1)
  if [[ $line == PASS* ]]; then
    echo "$line"
  else
    echo "FAIL $top $*"
    echo "$log" | grep ERROR | head -5
    status=1
  fi
}

cases=(
  "+seed=1"
  "+seed=2"
  "+seed=3 +groups=1 +planes=1 +passes=4"
  "+seed=4 +groups=1 +planes=2 +passes=3 +reset_at=7"
  "+seed=5 +groups=2 +planes=4 +passes=3 +reset_at=100"
  "+seed=6 +groups=25 +planes=3 +passes=3"
  "+seed=7 +groups=25 +planes=2 +passes=3 +reset_at=1500"
  "+seed=8 +groups=16 +planes=2 +passes=2"
)

# stream in only: valid every edge or every other edge, long freezes and long bank stalls
directed=(
  "+seed=11 +directed=1"
  "+seed=12 +directed=1 +groups=1 +planes=2 +passes=4"
  "+seed=13 +directed=1 +groups=25 +planes=2 +passes=2"
  "+seed=14 +directed=1 +groups=2 +planes=3 +passes=3 +reset_at=90"
)

if compile tb_stream_in "$rtl/stream_in.sv"; then
  for c in "${cases[@]}" "${directed[@]}"; do
    # shellcheck disable=SC2086
    run tb_stream_in $c
  done
fi

if compile tb_stream_out "$rtl/stream_out.sv" "$rtl/reset_sync.sv" "$sim/kit_cells.sv"; then
  for c in "${cases[@]}"; do
    # shellcheck disable=SC2086
    run tb_stream_out $c
  done
fi
exit $status
