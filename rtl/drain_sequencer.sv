module drain_sequencer #(
  parameter int STEPS = 8
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       trigger,
  input  logic [3:0] trigger_result,
  input  logic [1:0] trigger_frame,
  output logic       active,
  output logic [4:0] step,
  output logic [3:0] result,
  output logic [1:0] frame
);

  // A result that completes while the unit drains another waits here.
  logic       queued;
  logic [3:0] queued_result;
  logic [1:0] queued_frame;
  logic       finishing;
  logic       free;

  assign finishing = active & (step == 5'(STEPS - 1));
  assign free = !active | finishing;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      step <= '0;
      queued <= 1'b0;
    end else begin
      if (free & queued) begin
        active <= 1'b1;
        step <= '0;
        queued <= trigger;
      end else if (free & trigger) begin
        active <= 1'b1;
        step <= '0;
      end else if (finishing) begin
        active <= 1'b0;
      end else if (active) begin
        step <= step + 5'd1;
      end
      if (trigger & !free) begin
        queued <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (free & queued) begin
      result <= queued_result;
      frame <= queued_frame;
    end else if (free & trigger) begin
      result <= trigger_result;
      frame <= trigger_frame;
    end
    if (trigger & (queued | !free)) begin
      queued_result <= trigger_result;
      queued_frame <= trigger_frame;
    end
  end

  // Checks start after an edge seen in reset: from a random start state the
  // reset synchronizer itself is unknown until the first edge.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // one waiting result at most
  always_ff @(posedge clk) begin
    assert (!checks_armed || rst || !(trigger && queued && !free))
      else $error("drain_sequencer: a third result arrived before the unit was free");
  end

endmodule
