module old_read_lemma (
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
  input  logic         wb_req,
  input  logic [3:0]   wb_slot,
  input  logic [7:0]   wb_address,
  input  logic         wb_velocity_last,
  input  logic [127:0] sr_rdata
);

  core_unit #(.MUTANT(1'b0)) u_orig (.*);

  logic initialized = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      initialized <= 1'b1;
    end
  end

  `define CTRL u_orig.g_unit.u_ctrl

  always_comb begin
    if (!initialized) begin
      assume (rst);
    end
  end

  always_comb begin
    if (initialized && `CTRL.frame_active && `CTRL.v_op_valid && `CTRL.v_op_old && !`CTRL.depth_op && `CTRL.f_v_valid) begin
      assert (`CTRL.f_v_y < `CTRL.ny);
    end
  end

endmodule
