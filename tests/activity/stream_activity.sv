`timescale 1ns/1ps

module stream_activity;

  localparam int MACROS = 18;
  localparam int GROUPS = 29;
  localparam int TAG_PIPES = 8;

  // per-cycle flags, set at the edges of each macro and group clock and taken at the falling edge of clk
  bit [MACROS-1:0] macro_edge;
  bit [MACROS-1:0] macro_access;
  bit [GROUPS-1:0] group_edge;
  real             group_need [GROUPS];

  // running totals and their values at the window ends
  longint cycles;
  longint macro_edges [MACROS];
  longint macro_accesses [MACROS];
  longint group_edges [GROUPS];
  real    group_needs [GROUPS];
  real    group_moves [GROUPS];

  typedef struct {
    longint cycles;
    longint macro_edges [MACROS];
    longint macro_accesses [MACROS];
    longint group_edges [GROUPS];
    real    group_moves [GROUPS];
    real    group_needs [GROUPS];
  } totals_t;

  totals_t stream_start;
  totals_t stream_end;
  totals_t idle_start;
  totals_t idle_end;

  function automatic totals_t snapshot();
    totals_t t;
    t.cycles = cycles;
    t.macro_edges = macro_edges;
    t.macro_accesses = macro_accesses;
    t.group_edges = group_edges;
    t.group_moves = group_moves;
    t.group_needs = group_needs;
    return t;
  endfunction

  // names and sizes
  string macro_name [MACROS];
  string macro_kind [MACROS];
  string group_name [GROUPS];
  int    group_flops [GROUPS];
  string group_need_rule [GROUPS];

  initial begin
    for (int b = 0; b < 8; b++) begin
      for (int m = 0; m < 2; m++) begin
        macro_name[2*b+m] = $sformatf("g_bank[%0d].u_bank.g_macro[%0d]", b, m);
        macro_kind[2*b+m] = "fakeram_256x128";
      end
      group_name[b] = $sformatf("g_bank[%0d].u_bank.capture", b);
      group_flops[b] = 128;
      group_need_rule[b] = "read or zero command two edges earlier";
    end
    macro_name[16] = "u_update.u_index";
    macro_kind[16] = "fakeram_256x64";
    macro_name[17] = "u_update.u_table";
    macro_kind[17] = "fakeram7_64x256";
    for (int r = 0; r < 2; r++) begin
      group_name[8+r] = $sformatf("g_row[%0d].u_row.core_copy", r);
      group_name[10+r] = $sformatf("g_row[%0d].u_row.stream_copy", r);
      group_flops[8+r] = 128;
      group_flops[10+r] = 128;
      group_need_rule[8+r] = "core write to the row at the next edge";
      group_need_rule[10+r] = "stream write to the row at the next edge";
    end
    for (int l = 0; l < 2; l++) begin
      group_name[12+l] = $sformatf("u_align.taps[%0d]", l);
      group_name[14+l] = $sformatf("u_align.tap_coef[%0d]", l);
      group_flops[12+l] = 128;
      group_flops[14+l] = 64;
      group_need_rule[12+l] = "tap_valid of the lane after the edge";
      group_need_rule[14+l] = "tap_valid of the lane after the edge";
      group_name[25+l] = $sformatf("g_lane[%0d].u_lane", l);
      group_flops[25+l] = 1889;
      group_need_rule[25+l] = "valid stages after the edge, of 12; changes of the four result levels";
    end
    group_name[16] = "u_update.u_velocity.u_add_xy.tag_pipe";
    group_name[17] = "u_update.u_normal.u_add_12.tag_pipe";
    group_name[18] = "u_update.u_normal.u_add_123.tag_pipe";
    group_name[19] = "u_update.u_shear.u_add_pq.tag_pipe";
    group_name[20] = "u_update.u_shear.u_mul_c.tag_pipe";
    group_name[21] = "u_update.u_velocity.u_add_xyz.tag_pipe";
    group_name[22] = "u_update.u_velocity.u_mul_b.tag_pipe";
    group_name[23] = "u_update.u_normal.u_mul_1.tag_pipe";
    group_flops[16] = 213;
    group_flops[17] = 165;
    for (int p = 18; p < 23; p++) begin
      group_flops[p] = 117;
    end
    group_flops[23] = 69;
    for (int p = 16; p < 24; p++) begin
      group_need_rule[p] = "valid stages after the edge, of 3; changes by stage";
    end
    group_name[24] = "u_stream_in.beat_data";
    group_flops[24] = 64;
    group_need_rule[24] = "plane-in transfer at the edge";
    group_name[27] = "u_ctrl.u_regs.coefficient";
    group_flops[27] = 192;
    group_need_rule[27] = "enabled, loads on a register write";
    group_name[28] = "u_ctrl.u_regs.stage";
    group_flops[28] = 192;
    group_need_rule[28] = "enabled, loads on a register write";
  end

  // window macros
  for (genvar b = 0; b < 8; b++) begin : g_bank
    for (genvar m = 0; m < 2; m++) begin : g_macro
      always @(posedge ewt_tile_tb.dut.g_bank[b].u_bank.g_macro[m].u_sram.macro.clk) begin
        macro_edge[2*b+m] = 1'b1;
        macro_access[2*b+m] = ewt_tile_tb.dut.g_bank[b].u_bank.g_macro[m].u_sram.macro.ce_in === 1'b1;
      end
    end
  end

  // material macros
  always @(posedge ewt_tile_tb.dut.u_update.u_index.macro.clk) begin
    macro_edge[16] = 1'b1;
    macro_access[16] = ewt_tile_tb.dut.u_update.u_index.macro.ce_in === 1'b1;
  end

  always @(posedge ewt_tile_tb.dut.u_update.u_table.macro.clk) begin
    macro_edge[17] = 1'b1;
    macro_access[17] = ewt_tile_tb.dut.u_update.u_table.macro.ce_in === 1'b1;
  end

  // capture registers: a read issued two edges earlier reaches the macro one edge earlier
  for (genvar b = 0; b < 8; b++) begin : g_capture
    bit read_at_macro = 1'b0;

    always @(posedge ewt_tile_tb.dut.g_bank[b].u_bank.clk) begin
      group_edge[b] = 1'b1;
      group_need[b] = (read_at_macro | ewt_tile_tb.dut.g_bank[b].u_bank.zero_qq) ? 1.0 : 0.0;
      read_at_macro = |(ewt_tile_tb.dut.g_bank[b].u_bank.ce_q & ~ewt_tile_tb.dut.g_bank[b].u_bank.we_q);
    end
  end

  // write-data copies: banks 0 to 4 form row 0, banks 5 to 7 row 1
  function automatic bit row_write(int row, bit stream);
    bit [7:0][1:0] ce;
    bit [7:0][1:0] we;
    bit [7:0]      from_stream;
    bit            found;
    ce = ewt_tile_tb.dut.bank_ce;
    we = ewt_tile_tb.dut.bank_we;
    from_stream = ewt_tile_tb.dut.bank_write_stream;
    found = 1'b0;
    for (int b = (row == 0 ? 0 : 5); b < (row == 0 ? 5 : 8); b++) begin
      found |= (|(ce[b] & we[b])) && (from_stream[b] == stream);
    end
    return found;
  endfunction

  for (genvar r = 0; r < 2; r++) begin : g_row
    always @(posedge ewt_tile_tb.dut.g_row[r].u_row.clk) begin
      group_edge[8+r] = 1'b1;
      group_edge[10+r] = 1'b1;
      group_need[8+r] = row_write(r, 1'b0) ? 1.0 : 0.0;
      group_need[10+r] = row_write(r, 1'b1) ? 1.0 : 0.0;
    end
  end

  // alignment network, update unit, stream input, lanes: need is read after the edge
  always @(posedge ewt_tile_tb.dut.u_align.clk) begin
    for (int l = 0; l < 2; l++) begin
      group_edge[12+l] = 1'b1;
      group_edge[14+l] = 1'b1;
    end
  end

  always @(posedge ewt_tile_tb.dut.u_update.clk) begin
    for (int p = 16; p < 24; p++) begin
      group_edge[p] = 1'b1;
    end
  end

  always @(posedge ewt_tile_tb.dut.u_stream_in.clk) begin
    group_edge[24] = 1'b1;
    group_need[24] = (ewt_tile_tb.plane_in_tvalid && ewt_tile_tb.plane_in_tready) ? 1.0 : 0.0;
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    always @(posedge ewt_tile_tb.dut.g_lane[l].u_lane.clk) begin
      group_edge[25+l] = 1'b1;
    end
  end

  always @(posedge ewt_tile_tb.dut.u_ctrl.u_regs.clk) begin
    group_edge[27] = 1'b1;
    group_edge[28] = 1'b1;
  end

  // group values, compared at each falling edge of clk with the last one
  logic [127:0] capture_seen [8];
  logic [127:0] core_seen [2];
  logic [127:0] stream_seen [2];
  logic [127:0] taps_seen [2];
  logic [63:0]  coef_seen [2];
  logic [3*277-1:0] tag_seen [TAG_PIPES];
  logic [63:0]  beat_seen;
  logic [479:0] lane_seen [2];
  logic [191:0] coefficient_seen;
  logic [191:0] stage_seen;

  function automatic logic [3*277-1:0] tag_value(int p);
    logic [3*277-1:0] value;
    value = '0;
    for (int i = 0; i < 3; i++) begin
      case (p)
        0: value[277*i +: 277] = 277'(ewt_tile_tb.dut.u_update.u_velocity.u_add_xy.tag_pipe[i]);
        1: value[277*i +: 277] = 277'(ewt_tile_tb.dut.u_update.u_normal.u_add_12.tag_pipe[i]);
        2: value[277*i +: 277] = 277'(ewt_tile_tb.dut.u_update.u_normal.u_add_123.tag_pipe[i]);
        3: value[277*i +: 277] = 277'(ewt_tile_tb.dut.u_update.u_shear.u_add_pq.tag_pipe[i]);
        4: value[277*i +: 277] = 277'(ewt_tile_tb.dut.u_update.u_shear.u_mul_c.tag_pipe[i]);
        5: value[277*i +: 277] = 277'(ewt_tile_tb.dut.u_update.u_velocity.u_add_xyz.tag_pipe[i]);
        6: value[277*i +: 277] = 277'(ewt_tile_tb.dut.u_update.u_velocity.u_mul_b.tag_pipe[i]);
        default: value[277*i +: 277] = 277'(ewt_tile_tb.dut.u_update.u_normal.u_mul_1.tag_pipe[i]);
      endcase
    end
    return value;
  endfunction

  function automatic int tag_valid(int p);
    logic [2:0] valid;
    case (p)
      0: valid = ewt_tile_tb.dut.u_update.u_velocity.u_add_xy.valid_pipe;
      1: valid = ewt_tile_tb.dut.u_update.u_normal.u_add_12.valid_pipe;
      2: valid = ewt_tile_tb.dut.u_update.u_normal.u_add_123.valid_pipe;
      3: valid = ewt_tile_tb.dut.u_update.u_shear.u_add_pq.valid_pipe;
      4: valid = ewt_tile_tb.dut.u_update.u_shear.u_mul_c.valid_pipe;
      5: valid = ewt_tile_tb.dut.u_update.u_velocity.u_add_xyz.valid_pipe;
      6: valid = ewt_tile_tb.dut.u_update.u_velocity.u_mul_b.valid_pipe;
      default: valid = ewt_tile_tb.dut.u_update.u_normal.u_mul_1.valid_pipe;
    endcase
    return $countones(valid);
  endfunction

  function automatic logic [479:0] lane_value(int l);
    if (l == 0) begin
      return {ewt_tile_tb.dut.g_lane[0].u_lane.product, ewt_tile_tb.dut.g_lane[0].u_lane.pair,
              ewt_tile_tb.dut.g_lane[0].u_lane.quad, ewt_tile_tb.dut.g_lane[0].u_lane.derivative};
    end
    return {ewt_tile_tb.dut.g_lane[1].u_lane.product, ewt_tile_tb.dut.g_lane[1].u_lane.pair,
            ewt_tile_tb.dut.g_lane[1].u_lane.quad, ewt_tile_tb.dut.g_lane[1].u_lane.derivative};
  endfunction

  function automatic int lane_valid(int l);
    if (l == 0) begin
      return $countones({ewt_tile_tb.dut.g_lane[0].u_lane.u_mul_0.valid_pipe,
                         ewt_tile_tb.dut.g_lane[0].u_lane.u_pair_0.valid_pipe,
                         ewt_tile_tb.dut.g_lane[0].u_lane.u_quad_0.valid_pipe,
                         ewt_tile_tb.dut.g_lane[0].u_lane.u_total.valid_pipe});
    end
    return $countones({ewt_tile_tb.dut.g_lane[1].u_lane.u_mul_0.valid_pipe,
                       ewt_tile_tb.dut.g_lane[1].u_lane.u_pair_0.valid_pipe,
                       ewt_tile_tb.dut.g_lane[1].u_lane.u_quad_0.valid_pipe,
                       ewt_tile_tb.dut.g_lane[1].u_lane.u_total.valid_pipe});
  endfunction

  function automatic logic [191:0] packed_coefficients();
    logic [191:0] value;
    for (int n = 0; n < 12; n++) begin
      value[16*n +: 16] = ewt_tile_tb.dut.u_ctrl.u_regs.coefficient[n];
    end
    return value;
  endfunction

  function automatic logic [191:0] packed_stage();
    logic [191:0] value;
    for (int k = 0; k < 6; k++) begin
      value[32*k +: 32] = ewt_tile_tb.dut.u_ctrl.u_regs.stage[k];
    end
    return value;
  endfunction

  function automatic real changed(inout logic [1023:0] seen, input logic [1023:0] now);
    bit differs;
    differs = now !== seen;
    seen = now;
    return real'(differs);
  endfunction

  function automatic void count_changes();
    logic [1023:0]    seen;
    logic [3*277-1:0] tags;
    logic [479:0]     lane;
    real              moved [GROUPS];
    for (int b = 0; b < 8; b++) begin
      seen = 1024'(capture_seen[b]);
      moved[b] = changed(seen, 1024'(ewt_tile_tb.dut.capture[b]));
      capture_seen[b] = seen[127:0];
    end
    for (int r = 0; r < 2; r++) begin
      seen = 1024'(core_seen[r]);
      moved[8+r] = changed(seen, 1024'(ewt_tile_tb.dut.core_copy[r]));
      core_seen[r] = seen[127:0];
      seen = 1024'(stream_seen[r]);
      moved[10+r] = changed(seen, 1024'(ewt_tile_tb.dut.stream_copy[r]));
      stream_seen[r] = seen[127:0];
    end
    for (int l = 0; l < 2; l++) begin
      seen = 1024'(taps_seen[l]);
      moved[12+l] = changed(seen, 1024'(ewt_tile_tb.dut.taps[l]));
      taps_seen[l] = seen[127:0];
      seen = 1024'(coef_seen[l]);
      moved[14+l] = changed(seen, 1024'(ewt_tile_tb.dut.tap_coef[l]));
      coef_seen[l] = seen[63:0];

      // product, pair, quad and derivative levels
      lane = lane_value(l);
      moved[25+l] = (real'(lane[479:224] !== lane_seen[l][479:224]) + real'(lane[223:96] !== lane_seen[l][223:96])
                     + real'(lane[95:32] !== lane_seen[l][95:32]) + real'(lane[31:0] !== lane_seen[l][31:0])) / 4.0;
      lane_seen[l] = lane;
    end
    for (int p = 0; p < TAG_PIPES; p++) begin
      tags = tag_value(p);
      moved[16+p] = 0.0;
      for (int i = 0; i < 3; i++) begin
        moved[16+p] += real'(tags[277*i +: 277] !== tag_seen[p][277*i +: 277]) / 3.0;
      end
      tag_seen[p] = tags;
    end
    seen = 1024'(beat_seen);
    moved[24] = changed(seen, 1024'(ewt_tile_tb.dut.u_stream_in.beat_data));
    beat_seen = seen[63:0];
    seen = 1024'(coefficient_seen);
    moved[27] = changed(seen, 1024'(packed_coefficients()));
    coefficient_seen = seen[191:0];
    seen = 1024'(stage_seen);
    moved[28] = changed(seen, 1024'(packed_stage()));
    stage_seen = seen[191:0];
    for (int g = 0; g < GROUPS; g++) begin
      group_moves[g] += moved[g];
    end
  endfunction

  // handshakes and window ends
  real    period_ns = 0.0;
  real    last_rise_ns = -1.0;
  real    first_out_ns = -1.0;
  real    last_out_ns = -1.0;
  real    first_in_ns = -1.0;
  real    first_request_ns = -1.0;
  longint out_beats = 0;
  bit     out_beat;
  bit     in_beat;
  bit     requested = 1'b0;
  bit     idle_open = 1'b0;

  // the idle window opens at the first edge of clk after the first register request
  always @(posedge ewt_tile_tb.reg_clk) begin
    if (ewt_tile_tb.reg_req === 1'b1) begin
      requested = 1'b1;
    end
  end

  always @(posedge ewt_tile_tb.clk) begin
    if (last_rise_ns >= 0.0 && period_ns == 0.0) begin
      period_ns = $realtime - last_rise_ns;
    end
    last_rise_ns = $realtime;
    if (requested && first_request_ns < 0.0) begin
      first_request_ns = $realtime;
      idle_open = 1'b1;
    end
    out_beat = ewt_tile_tb.plane_out_tvalid === 1'b1 && ewt_tile_tb.plane_out_tready === 1'b1;
    in_beat = ewt_tile_tb.plane_in_tvalid === 1'b1 && ewt_tile_tb.plane_in_tready === 1'b1;
  end

  // one cycle at each falling edge of clk: the window ends at the cycle before the last beat and
  // begins after the first one
  always @(negedge ewt_tile_tb.clk) begin
    if (out_beat) begin
      stream_end = snapshot();
      last_out_ns = last_rise_ns;
      out_beats++;
    end
    if (in_beat && first_in_ns < 0.0) begin
      first_in_ns = last_rise_ns;
      idle_end = snapshot();
    end
    if (idle_open) begin
      idle_start = snapshot();
      idle_open = 1'b0;
    end

    cycles++;
    for (int k = 0; k < MACROS; k++) begin
      macro_edges[k] += longint'(macro_edge[k]);
      macro_accesses[k] += longint'(macro_edge[k] & macro_access[k]);
    end
    for (int l = 0; l < 2; l++) begin
      if (group_edge[12+l] && ewt_tile_tb.dut.tap_valid[l]) begin
        group_need[12+l] = 1.0;
        group_need[14+l] = 1.0;
      end
      if (group_edge[25+l]) begin
        group_need[25+l] = real'(lane_valid(l)) / 12.0;
      end
    end
    for (int p = 0; p < TAG_PIPES; p++) begin
      if (group_edge[16+p]) begin
        group_need[16+p] = real'(tag_valid(p)) / 3.0;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_edges[g] += longint'(group_edge[g]);
      group_needs[g] += group_edge[g] ? group_need[g] : 0.0;
      group_need[g] = 0.0;
    end
    count_changes();
    macro_edge = '0;
    macro_access = '0;
    group_edge = '0;

    if (out_beat && out_beats == 1) begin
      first_out_ns = last_rise_ns;
      stream_start = snapshot();
    end
  end

  // report
  function automatic void report(string window, totals_t from, totals_t to);
    real n;
    real access;
    real clock;
    n = real'(to.cycles - from.cycles);
    access = 0.0;
    clock = 0.0;
    for (int k = 0; k < 16; k++) begin
      access += real'(to.macro_accesses[k] - from.macro_accesses[k]) / n / 16.0;
      clock += real'(to.macro_edges[k] - from.macro_edges[k]) / n / 16.0;
    end
    $display("%s macros fakeram_256x128 mean access %0.4f clock %0.4f", window, access, clock);
    for (int k = 0; k < MACROS; k++) begin
      $display("%s macro %s %s access %0.4f clock %0.4f", window, macro_name[k], macro_kind[k],
               real'(to.macro_accesses[k] - from.macro_accesses[k]) / n,
               real'(to.macro_edges[k] - from.macro_edges[k]) / n);
    end
    for (int g = 0; g < GROUPS; g++) begin
      $display("%s group %s flops %0d clocked %0.4f changed %0.4f needed %0.4f (%s)", window, group_name[g],
               group_flops[g], real'(to.group_edges[g] - from.group_edges[g]) / n,
               (to.group_moves[g] - from.group_moves[g]) / n,
               (to.group_needs[g] - from.group_needs[g]) / n, group_need_rule[g]);
    end
  endfunction

  final begin
    $display("period_ns %0.3f", period_ns);
    $display("end_ns %0.3f", $realtime);
    if (out_beats == 0) begin
      $display("STREAM ACTIVITY FAIL: no plane-out beat");
    end else begin
      $display("plane_out_beats %0d", out_beats);
      $display("first_out_ns %0.3f", first_out_ns);
      $display("last_out_ns %0.3f", last_out_ns);
      $display("window_from_ns %0.3f", first_out_ns + period_ns);
      $display("window_to_ns %0.3f", last_out_ns - period_ns);
      $display("window_cycles %0d", stream_end.cycles - stream_start.cycles);
      $display("idle_from_ns %0.3f", first_request_ns);
      $display("idle_to_ns %0.3f", first_in_ns - period_ns);
      $display("idle_cycles %0d", idle_end.cycles - idle_start.cycles);
      report("window", stream_start, stream_end);
      report("idle", idle_start, idle_end);
      $display("STREAM ACTIVITY DONE");
    end
  end

endmodule
