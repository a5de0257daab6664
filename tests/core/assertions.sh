#!/bin/sh
# each core assertion must fire on a copy of the RTL broken on purpose: tests/core/assertions.sh
work=${CORE_BUILD:-build/core}/mut
status=0
check() {
  name=$1; file=$2; from=$3; to=$4; expect=$5; case=${6:-gaps}; args=${7:-+in_withhold=90 +out_withhold=60}
  rm -rf $work/$name && mkdir -p $work/$name && cp -r rtl sim $work/$name/
  python3 - "$work/$name/rtl/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
assert old in text, "pattern not found: " + old
open(path, "w").write(text.replace(old, new, 1))
PY
  verilator --binary --timing -j ${BENCH_JOBS:-2} -Wno-fatal -Wno-lint -Wno-style -DLANES=2 --top-module core_tb \
    -Mdir $work/$name/obj -o tb tests/core/core_tb.sv $work/$name/rtl/*.sv $work/$name/sim/*.sv > $work/$name/build.log 2>&1
  if timeout 300 $work/$name/obj/tb +case=$case $args 2>&1 | grep -q "$expect"; then
    echo "fires: $name"
  else
    echo "SILENT: $name"; status=1
  fi
}
check macro_twice tile_ctrl.sv "& !core_access[b][m] & (write_back[b] == '0);" \
  "& (write_back[b] == '0);" "two accesses to window macro" workload
check slot_busy tile_ctrl.sv "assign grant_room = active & !slot_busy[in_plane[3:0]]" "assign grant_room = active" \
  "before its last read" smallest_one "+seed=1"
check index_busy tile_ctrl.sv "& !index_busy[in_index_slot]" "" "index slot" random_3 "+seed=1"
check input_early tile_ctrl.sv "      if (in_plane_done & !in_take) begin" "      if (in_plane_done) begin" \
  "before it is written"
check word_overwrite update_unit.sv "      if (word_pending[n]) begin" "      if (word_pending[n] && n != 0) begin" \
  "overwritten before its write"
check drain_queue update_unit.sv "lane_last[lane] & (result_tag[lane][2:0] == 3'd0)" "lane_last[lane]" \
  "third result arrived"
check staging_words tile_ctrl.sv "    mat_wdata_q <= mat_wdata;" "    mat_wdata_q <= ~mat_wdata;" "staging words changed"
check stress_lag tile_ctrl.sv "        s_hold <= stress_lag;" "        s_hold <= 3'd0;" \
  "before its write-back" workload "+seed=1"
check old_reload tile_ctrl.sv "(frame_cycle == consume_delay - 8'd3)" "(frame_cycle == consume_delay + 8'd30)" \
  "reloaded during its drain" workload "+seed=1"
check index_data update_unit.sv "    iw_data_q <= iw_data;" "    iw_data_q <= ~iw_data;" \
  "index write data changed"
check window_gate_open sram_256x128.sv "    .en      (ce)," "    .en      (1'b1)," "MACRO CLOCK WRONG"
check table_gate_open sram_64x256.sv "    .en      (ce)," "    .en      (1'b1)," "MACRO CLOCK WRONG" smallest_one
check restart_in_frame tile_ctrl.sv "assign restart = start_pending & !frame_active;" "assign restart = start_pending;" \
  "before it is written" restart "+seed=1"
check bank_unfrozen ewt_tile.sv "      .clk          (bank_clk[GROUP])," "      .clk          (clk)," \
  "MACRO CLOCK WRONG" freeze
exit $status
