// A tile with two reset faults. The clock gate enable lacks the reset term
// and the freeze replica has no reset, so with plane_out_tready low from
// power-up the gated valid register can miss its reset. The tlast register
// has no reset at all.
module ewt_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] plane_in_tdata,
  input  logic        plane_in_tvalid,
  output logic        plane_in_tready,
  input  logic        plane_in_tlast,
  output logic [63:0] plane_out_tdata,
  output logic        plane_out_tvalid,
  input  logic        plane_out_tready,
  output logic        plane_out_tlast,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic rst_sync_n;
  logic reg_rst_sync_n;
  logic rst;
  logic reg_rst;

  reset_sync u_rst_sync (.clk(clk), .rst_in_n(rst_n), .test_mode(test_mode), .rst_out_n(rst_sync_n));
  reset_sync u_reg_rst_sync (.clk(reg_clk), .rst_in_n(reg_rst_n), .test_mode(test_mode), .rst_out_n(reg_rst_sync_n));
  assign rst = !rst_sync_n;
  assign reg_rst = !reg_rst_sync_n;

  // freeze
  logic ready_q;
  logic freeze_core;
  logic core_clk;

  always_ff @(posedge clk) begin
    ready_q <= plane_out_tready;
    freeze_core <= ready_q;
  end

  clock_gate u_gate (.clk(clk), .en(freeze_core), .test_en(scan_en), .gclk(core_clk));

  // stream handshakes
  logic valid_q;
  logic last_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= plane_in_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (plane_in_tvalid) begin
      last_q <= plane_in_tlast;
    end
  end

  // no pass is ever started
  assign plane_in_tready = 1'b0;
  assign plane_out_tvalid = valid_q & !rst;
  assign plane_out_tlast = last_q;
  assign plane_out_tdata = plane_in_tdata;

  // register port
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req & !reg_ack;
    end
  end

  assign reg_rdata = '0;
  assign scan_out = '0;

endmodule
