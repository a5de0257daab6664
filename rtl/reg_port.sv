module reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst,
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  // register clock side
  logic        core_reset_seen;
  logic        ack_sync;
  logic        register_hold;
  logic        pending;
  logic        request_toggle;
  logic        ack_seen;
  logic        ack_event;
  logic        accept;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        request_we;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;

  // core clock side
  logic        register_reset_seen;
  logic        request_sync;
  logic        core_hold;
  logic        request_seen;
  logic        request_event;
  logic        ack_toggle;
  logic [31:0] response_data;

  // the core counts as in reset until the register side sees it out
  sync_2ff #(.RESET_VALUE(1'b1)) core_reset_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (rst),
    .q   (core_reset_seen)
  );

  // register reset seen by the core
  sync_2ff register_reset_sync (
    .clk (clk),
    .rst (rst),
    .d   (reg_rst),
    .q   (register_reset_seen)
  );

  // handshake toggles
  sync_2ff request_toggle_sync (
    .clk (clk),
    .rst (rst),
    .d   (request_toggle),
    .q   (request_sync)
  );

  sync_2ff ack_toggle_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  // Both sides clear their toggles while either domain is in reset. The
  // register side sees a core reset within three reg_clk edges and clears
  // its toggle at the fourth, inside the 40 ns minimum reset, so the core's
  // toggle synchronizer restarts from a cleared toggle.
  assign register_hold = core_reset_seen;
  assign core_hold = rst | register_reset_seen;

  // register clock side, where a request held through a reset is taken again afterwards
  assign accept = reg_req & !register_hold & !pending & !ack_q;
  assign ack_event = pending & (ack_sync != ack_seen);

  always_ff @(posedge reg_clk) begin
    if (accept) begin
      request_we <= reg_we;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst | register_hold) begin
      pending <= 1'b0;
      request_toggle <= 1'b0;
      ack_seen <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      pending <= (pending & !ack_event) | accept;
      ack_q <= ack_event;
      if (accept) begin
        request_toggle <= !request_toggle;
      end
      if (ack_event) begin
        ack_seen <= ack_sync;
        rdata_q <= response_data;
      end else begin
        rdata_q <= '0;
      end
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  // core clock side
  assign request_event = !core_hold & (request_sync != request_seen);

  always_ff @(posedge clk) begin
    if (request_event) begin
      cfg_we <= request_we;
      cfg_addr <= request_addr;
      cfg_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (core_hold) begin
      request_seen <= 1'b0;
      ack_toggle <= 1'b0;
      cfg_req <= 1'b0;
    end else begin
      cfg_req <= request_event;
      if (request_event) begin
        request_seen <= request_sync;
      end
      if (cfg_ack) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_ack) begin
      response_data <= cfg_rdata;
    end
  end

endmodule
