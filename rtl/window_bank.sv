module window_bank (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [1:0]         ce,
  input  logic [1:0]         we,
  input  logic [1:0][7:0]    address,
  input  logic               write_stream,
  input  logic [127:0]       core_data,
  input  logic [127:0]       stream_data,
  input  logic               read_macro,
  input  logic               read_zero,
  output logic [127:0]       capture
);

  // macro inputs; the write data comes from the row's copy registers, which
  // hold it through the edge at which the macro takes it
  logic [1:0]      ce_q;
  logic [1:0]      we_q;
  logic [1:0][7:0] address_q;
  logic            stream_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= '0;
      we_q <= '0;
    end else begin
      ce_q <= ce;
      we_q <= we;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
    stream_q <= write_stream;
  end

  // read source, two edges ahead of the capture
  logic macro_q;
  logic zero_q;
  logic macro_qq;
  logic zero_qq;
  logic load_qq;

  always_ff @(posedge clk) begin
    macro_q <= read_macro;
    zero_q <= read_zero;
    macro_qq <= macro_q;
    zero_qq <= zero_q;
  end

  // a zero tap has no chip enable but must still load zeros
  always_ff @(posedge clk) begin
    load_qq <= |(ce_q & ~we_q) | zero_q;
  end

  // macros
  logic [1:0][127:0] read_data;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce_q[m]),
      .we      (we_q[m]),
      .addr    (address_q[m]),
      .wdata   (stream_q ? stream_data : core_data),
      .rdata   (read_data[m])
    );
  end

  // bank mux and capture
  always_ff @(posedge clk) begin
    if (load_qq) begin
      if (zero_qq) begin
        capture <= '0;
      end else begin
        capture <= read_data[macro_qq];
      end
    end
  end

endmodule
