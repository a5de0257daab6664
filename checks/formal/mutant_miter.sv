`ifndef UNIT
`define UNIT control_unit
`endif
`ifndef RESET_MIN
`define RESET_MIN 1
`endif

module mutant_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         send_reset_n,
  input  logic [63:0]  plane_in_tdata,
  input  logic         plane_in_tvalid,
  input  logic         plane_in_tlast,
  input  logic         iw_gnt,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic         plane_out_tready,
  input  logic         out_idle,
  input  logic         pass_done,
  input  logic         stream_error,
  input  logic         beat_waiting,
  input  logic         in_take,
  input  logic [4:0]   in_groups_done,
  input  logic         in_plane_done,
  input  logic         sw_req,
  input  logic [3:0]   sw_slot,
  input  logic [7:0]   sw_addr,
  input  logic         sr_req,
  input  logic [3:0]   sr_slot,
  input  logic [7:0]   sr_addr,
  input  logic         so_take,
  input  logic         so_read_done,
  input  logic         wb_req,
  input  logic [3:0]   wb_slot,
  input  logic [7:0]   wb_address,
  input  logic         wb_velocity_last,
  input  logic [127:0] sr_rdata
);

  `UNIT #(.MUTANT(1'b0)) u_orig (.*);
  `UNIT #(.MUTANT(1'b1)) u_mutant (.*);

  logic outputs_equal;
  logic state_equal;
  logic mutated_equal;

  `include "state_equal.svh"

  // power-up: both copies in one unknown state, reset in the first cycle
  logic initialized = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      initialized <= 1'b1;
    end
  end

  // length of the reset so far, seen in the cycle after each cycle in reset
  logic [5:0] reset_count = '0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_count <= '0;
    end else if (reset_count != 6'd63) begin
      reset_count <= reset_count + 6'd1;
    end
  end

  always_comb begin
    if (!initialized) begin
      assume (rst);
    end
  end

  always_comb begin
    if ((reset_count != 6'd0) && (reset_count < 6'(`RESET_MIN))) begin
      assume (rst);
    end
  end

`ifdef RESET_DROPS_WRITE_BACK
  always_comb begin
    if (reset_count != 6'd0) begin
      assume (!wb_req);
    end
  end
`endif

  // the mutated register and its relation to the original
  `define ORIG_CTRL u_orig.g_unit.u_ctrl
  `define MUTANT_CTRL u_mutant.g_unit.u_ctrl
  `define ORIG_OUT u_orig.g_unit.u_stream_out
  `define MUTANT_OUT u_mutant.g_unit.u_stream_out

  logic relation;
  logic compare;

`ifdef LEFT_ONE
  // left_one is read only at a take with left_zero low, and left_zero is high
  // whenever the sequencer is idle
  assign relation = (`ORIG_CTRL.left_zero || mutated_equal) && (`ORIG_CTRL.active || `ORIG_CTRL.left_zero);
  assign compare = 1'b1;
`elsif TAKEN_DONE
  // taken_done is read only while active with taken_lead at 4, and a start
  // sets taken_lead to 3, below which it stays until the next take
  assign relation = mutated_equal || !`ORIG_CTRL.active || (`ORIG_CTRL.taken_lead <= 3'd3);
  assign compare = 1'b1;
`elsif SR_REQ
  // Without its reset, sr_req keeps its value over the first reset edge. That
  // edge empties the read stage and clears the macros' other users, so the
  // request is granted and dropped at the second.
  assign relation = (mutated_equal || (reset_count == 6'd1))
                    && ((reset_count == 6'd0)
                        || (!`ORIG_OUT.busy && !`ORIG_CTRL.active && (`ORIG_CTRL.core_bank == '0)
                            && !u_orig.sw_req));
  assign compare = !rst;
`elsif OLD_READ
  // an old-value read tagged as a y read differs only in its row test
  assign relation = (mutated_equal
                     || (`ORIG_CTRL.v_op_old && (`ORIG_CTRL.v_kind == 2'd0) && (`MUTANT_CTRL.v_kind == 2'd2)))
                    && (!`ORIG_CTRL.v_op_old || (`ORIG_CTRL.v_step == '0));
  assign compare = 1'b1;

  // The row test fails only for a row at or beyond NY. That a velocity read of
  // a plane of a pass stays within the pass's NY is a property of the unit
  // alone (old_read_lemma), taken here as given.
  always_comb begin
    if (initialized && `ORIG_CTRL.frame_active && `ORIG_CTRL.v_op_valid && `ORIG_CTRL.v_op_old
        && !`ORIG_CTRL.depth_op && `ORIG_CTRL.f_v_valid) begin
      assume (`ORIG_CTRL.f_v_y < `ORIG_CTRL.ny);
    end
  end
`else
  assign relation = 1'b1;
  assign compare = 1'b1;
`endif

  always_comb begin
    if (!initialized) begin
      assume (state_equal && mutated_equal);
    end
  end

  always_comb begin
    if (compare) begin
      assert (outputs_equal);
    end
    assert (state_equal);
    if (initialized) begin
      assert (relation);
    end else begin
      assert (reset_count == 6'd0);
    end
  end

endmodule
