module align_net #(
  parameter int LANES = 2,
  parameter int TAG_W = 10
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic [7:0][127:0]            capture,
  input  logic [2:0]                   velocity_bank,
  input  logic                         velocity_select,
  input  logic                         velocity_load,
  input  logic                         velocity_buffer,
  input  logic [2:0]                   velocity_word,
  input  logic [2:0]                   stress_bank,
  input  logic                         stress_select,
  input  logic                         stress_load,
  input  logic                         stress_buffer,
  input  logic [2:0]                   stress_word,
  input  logic                         depth_load,
  output logic [127:0]                 velocity_bus,
  output logic [127:0]                 stress_bus,
  input  logic [LANES-1:0]             lane_valid,
  input  logic [LANES-1:0][1:0]        lane_axis,
  input  logic [LANES-1:0][TAG_W-1:0]  lane_tag,
  input  logic [LANES-1:0][2:0]        lane_cell,
  input  logic [LANES-1:0][3:0]        lane_offset,
  input  logic [LANES-1:0][2:0]        lane_rotate,
  input  logic [LANES-1:0][2:0]        lane_kind,
  input  logic [LANES-1:0]             lane_stress,
  input  logic [191:0]                 coefficients,
  output logic [LANES-1:0]             tap_valid,
  output logic [LANES-1:0][TAG_W-1:0]  tap_tag,
  output logic [LANES-1:0][7:0][15:0]  taps,
  output logic [LANES-1:0][3:0][15:0]  tap_coef
);

  // Single-macro reads are selected and registered here at the hub. The
  // capture registers sit in the bank channels, so the wire and the bank mux
  // take a cycle of their own before the tap buffers and old words.
  always_ff @(posedge clk) begin
    if (velocity_select) begin
      velocity_bus <= capture[velocity_bank];
    end
    if (stress_select) begin
      stress_bus <= capture[stress_bank];
    end
  end

  // tap buffers: x holds groups g-1, g, g+1, y holds the rows in tap order,
  // and depth holds one word per bank
  logic [2:0][127:0] velocity_x;
  logic [7:0][127:0] velocity_y;
  logic [2:0][127:0] stress_x;
  logic [7:0][127:0] stress_y;
  logic [7:0][127:0] depth;

  always_ff @(posedge clk) begin
    if (velocity_load & !velocity_buffer) begin
      velocity_x[velocity_word[1:0]] <= velocity_bus;
    end
    if (velocity_load & velocity_buffer) begin
      velocity_y[velocity_word] <= velocity_bus;
    end
    if (stress_load & !stress_buffer) begin
      stress_x[stress_word[1:0]] <= stress_bus;
    end
    if (stress_load & stress_buffer) begin
      stress_y[stress_word] <= stress_bus;
    end
    if (depth_load) begin
      depth <= capture;
    end
  end

  // tap selection per lane: the lane's cell of every word first, then the taps
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [23:0][15:0] span;
    logic [7:0][15:0]  column_cells;
    logic [7:0][15:0]  depth_cells;
    logic [7:0][15:0]  x_taps;
    logic [7:0][15:0]  y_taps;
    logic [7:0][15:0]  z_taps;
    logic [7:0][15:0]  selected;
    logic [7:0][2:0]   cell_index;
    logic [7:0][3:0]   offset;
    logic [7:0][2:0]   rotate;
    logic [7:0][2:0]   kind;
    logic [7:0]        stress;

    logic              select_valid;
    logic [1:0]        select_axis;
    logic [TAG_W-1:0]  select_tag;

    // The selects arrive a cycle early from the control and are registered
    // here, one copy for each word and tap, so that the selection starts from
    // local flops.
    always_ff @(posedge clk) begin
      if (rst) begin
        select_valid <= 1'b0;
      end else begin
        select_valid <= lane_valid[lane];
      end
    end

    always_ff @(posedge clk) begin
      select_axis <= lane_axis[lane];
      select_tag <= lane_tag[lane];
      for (int copy = 0; copy < 8; copy++) begin
        cell_index[copy] <= lane_cell[lane];
        offset[copy] <= lane_offset[lane];
        rotate[copy] <= lane_rotate[lane];
        kind[copy] <= lane_kind[lane];
        stress[copy] <= lane_stress[lane];
      end
    end

    always_comb begin
      for (int w = 0; w < 3; w++) begin
        span[8*w +: 8] = stress[w] ? stress_x[w] : velocity_x[w];
      end
      for (int w = 0; w < 8; w++) begin
        column_cells[w] = stress[w] ? stress_y[w][16*cell_index[w] +: 16] : velocity_y[w][16*cell_index[w] +: 16];
        depth_cells[w] = depth[w][16*cell_index[w] +: 16];
      end
    end

    // x: plus tap m at span[offset + 8 + m], minus tap m at span[offset + 7 - m], offset 0 to 8
    always_comb begin
      for (int m = 0; m < 4; m++) begin
        x_taps[2*m] = '0;
        x_taps[2*m+1] = '0;
        for (int k = 0; k < 9; k++) begin
          if (offset[2*m] == 4'(k)) begin
            x_taps[2*m] = span[k + 8 + m];
          end
          if (offset[2*m+1] == 4'(k)) begin
            x_taps[2*m+1] = span[k + 7 - m];
          end
        end
        y_taps[2*m] = column_cells[4+m];
        y_taps[2*m+1] = column_cells[3-m];
        z_taps[2*m] = depth_cells[3'(rotate[2*m] + 3'(4 + m))];
        z_taps[2*m+1] = depth_cells[3'(rotate[2*m+1] + 3'(3 - m))];
      end
    end

    always_comb begin
      for (int t = 0; t < 8; t++) begin
        selected[t] = ({16{kind[t][0]}} & x_taps[t]) | ({16{kind[t][1]}} & y_taps[t])
                      | ({16{kind[t][2]}} & z_taps[t]);
      end
    end

    // broadcast registers at the lane input
    always_ff @(posedge clk) begin
      if (rst) begin
        tap_valid[lane] <= 1'b0;
      end else begin
        tap_valid[lane] <= select_valid;
      end
    end

    logic [63:0] axis_coef;

    always_comb begin
      case (select_axis)
        2'd0: axis_coef = coefficients[63:0];
        2'd1: axis_coef = coefficients[127:64];
        default: axis_coef = coefficients[191:128];
      endcase
    end

    always_ff @(posedge clk) begin
      tap_tag[lane] <= select_tag;
      taps[lane] <= selected;
      tap_coef[lane] <= axis_coef;
    end
  end

endmodule
