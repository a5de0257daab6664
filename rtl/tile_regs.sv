module tile_regs #(
  parameter int LANES = 2
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           cfg_req,
  input  logic           cfg_we,
  input  logic [11:0]    cfg_addr,
  input  logic [31:0]    cfg_wdata,
  output logic           cfg_ack,
  output logic [31:0]    cfg_rdata,
  output logic [4:0]     nx,
  output logic [4:0]     ny,
  output logic [15:0]    nz,
  output logic [4:0]     groups,
  output logic [1:0]     row_groups,
  output logic [191:0]   coef,
  output logic           mat_we,
  output logic [5:0]     mat_addr,
  output logic [191:0]   mat_wdata,
  output logic [1:0]     start_count,
  input  logic           pass_done,
  input  logic           stream_error,
  output logic           busy
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h001;
  localparam logic [11:0] ADDRESS_STATUS = 12'h002;
  localparam logic [11:0] ADDRESS_NX = 12'h004;
  localparam logic [11:0] ADDRESS_NY = 12'h005;
  localparam logic [11:0] ADDRESS_NZ = 12'h006;
  localparam logic [11:0] ADDRESS_COEF = 12'h010;
  localparam logic [11:0] ADDRESS_STAGE = 12'h020;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h026;
  localparam logic [31:0] ID_VALUE = {24'h455754, 8'(LANES)};

  logic [15:0] coefficient [12];
  logic [31:0] stage [6];
  logic [1:0]  outstanding;
  logic [15:0] passes_done;
  logic        size_error;
  logic        write_refused;
  logic        stream_error_flag;
  logic        start_refused;
  logic        running;
  logic        queued;

  // request decode
  logic write;
  logic write_control;
  logic write_nx;
  logic write_ny;
  logic write_nz;
  logic write_coef;
  logic write_stage;
  logic write_commit;
  logic [3:0] coef_index;
  logic [2:0] stage_index;

  assign write = cfg_req & cfg_we;
  assign write_control = write & (cfg_addr == ADDRESS_CONTROL);
  assign write_nx = write & (cfg_addr == ADDRESS_NX);
  assign write_ny = write & (cfg_addr == ADDRESS_NY);
  assign write_nz = write & (cfg_addr == ADDRESS_NZ);
  assign write_coef = write & (cfg_addr[11:4] == ADDRESS_COEF[11:4]) & (cfg_addr[3:2] != 2'b11);
  assign write_stage = write & (cfg_addr[11:3] == ADDRESS_STAGE[11:3]) & (cfg_addr[2:1] != 2'b11);
  assign write_commit = write & (cfg_addr == ADDRESS_COMMIT);
  assign coef_index = cfg_addr[3:0];
  assign stage_index = cfg_addr[2:0];

  // brick size check
  logic [4:0] ny_limit;
  logic       size_legal;
  logic [1:0] rows_next;
  logic [4:0] groups_next;

  always_comb begin
    case (nx)
      5'd8: ny_limit = 5'd25;
      5'd16: ny_limit = 5'd12;
      5'd24: ny_limit = 5'd8;
      default: ny_limit = 5'd0;
    endcase
  end

  assign size_legal = (ny != 5'd0) & (ny <= ny_limit) & (nz != 16'd0);
  assign rows_next = nx[4:3];
  assign groups_next = (rows_next[0] ? ny : 5'd0) + (rows_next[1] ? {ny[3:0], 1'b0} : 5'd0);

  // start outcome
  logic start;
  logic clear;
  logic start_now;
  logic start_queue;
  logic start_size_error;
  logic start_refuse;
  logic write_busy;
  logic pass_end;

  assign start = write_control & cfg_wdata[0];
  assign clear = write_control & cfg_wdata[1];
  assign start_now = start & !busy & size_legal;
  assign start_size_error = start & !busy & !size_legal;
  assign start_queue = start & running & !queued;
  assign start_refuse = start & queued;
  assign write_busy = busy & (write_nx | write_ny | write_nz | write_coef | write_commit);
  assign pass_end = pass_done & running;

  assign running = outstanding != 2'd0;
  assign queued = outstanding == 2'd2;
  assign busy = running;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 2'd0;
      start_count <= 2'd0;
      passes_done <= 16'd0;
    end else begin
      outstanding <= outstanding + 2'(start_now | start_queue) - 2'(pass_end);
      if (start_now | start_queue) begin
        start_count <= start_count + 2'd1;
      end
      if (pass_end) begin
        passes_done <= passes_done + 16'd1;
      end
    end
  end

  // sticky errors, cleared before a start of the same write
  always_ff @(posedge clk) begin
    if (rst) begin
      size_error <= 1'b0;
      write_refused <= 1'b0;
      stream_error_flag <= 1'b0;
      start_refused <= 1'b0;
    end else begin
      size_error <= (size_error & !clear) | start_size_error;
      write_refused <= (write_refused & !clear) | write_busy;
      stream_error_flag <= (stream_error_flag & !clear) | stream_error;
      start_refused <= (start_refused & !clear) | start_refuse;
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      nx <= 5'd8;
      ny <= 5'd1;
      nz <= 16'd1;
    end else if (!busy) begin
      if (write_nx) begin
        nx <= cfg_wdata[4:0];
      end
      if (write_ny) begin
        ny <= cfg_wdata[4:0];
      end
      if (write_nz) begin
        nz <= cfg_wdata[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 0; n < 12; n++) begin
        coefficient[n] <= 16'd0;
      end
    end else if (write_coef & !busy) begin
      coefficient[coef_index] <= cfg_wdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 6; k++) begin
        stage[k] <= 32'd0;
      end
    end else if (write_stage) begin
      stage[stage_index] <= cfg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      groups <= 5'd1;
      row_groups <= 2'd1;
    end else if (start_now) begin
      groups <= groups_next;
      row_groups <= rows_next;
    end
  end

  // material table write
  always_ff @(posedge clk) begin
    if (rst) begin
      mat_we <= 1'b0;
    end else begin
      mat_we <= write_commit & !busy;
    end
  end

  always_ff @(posedge clk) begin
    if (write_commit) begin
      mat_addr <= cfg_wdata[5:0];
    end
  end

  for (genvar n = 0; n < 12; n++) begin : coef_bus
    assign coef[16*n +: 16] = coefficient[n];
  end

  for (genvar k = 0; k < 6; k++) begin : stage_bus
    assign mat_wdata[32*k +: 32] = stage[k];
  end

  // read data
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {passes_done, 10'd0, start_refused, stream_error_flag, write_refused, size_error, queued, running};

  always_comb begin
    read_value = 32'd0;
    if (cfg_addr == ADDRESS_ID) begin
      read_value = ID_VALUE;
    end
    if (cfg_addr == ADDRESS_STATUS) begin
      read_value = status;
    end
    if (cfg_addr == ADDRESS_NX) begin
      read_value = {27'd0, nx};
    end
    if (cfg_addr == ADDRESS_NY) begin
      read_value = {27'd0, ny};
    end
    if (cfg_addr == ADDRESS_NZ) begin
      read_value = {16'd0, nz};
    end
    if ((cfg_addr[11:4] == ADDRESS_COEF[11:4]) & (cfg_addr[3:2] != 2'b11)) begin
      read_value = {16'd0, coefficient[coef_index]};
    end
    if ((cfg_addr[11:3] == ADDRESS_STAGE[11:3]) & (cfg_addr[2:1] != 2'b11)) begin
      read_value = stage[stage_index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= cfg_req;
      cfg_rdata <= (cfg_req & !cfg_we) ? read_value : 32'd0;
    end
  end

endmodule
