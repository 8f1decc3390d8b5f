// Enable of the branch clock gate
module iqc_gate_ctrl (
  input  logic clk,
  input  logic rst,
  input  logic in_wake,
  input  logic in_busy,
  input  logic hb_busy,
  input  logic bk_busy,
  input  logic cfg_wake,
  output logic gate_enable,
  output logic gate_open
);

  localparam int HOLD_CYCLES = 8;

  logic       activity;
  logic [2:0] hold_count;

  assign activity = in_wake | in_busy | hb_busy | bk_busy | cfg_wake;

  // The gate stays open for HOLD_CYCLES cycles after the last activity
  always_ff @(posedge clk) begin
    if (rst) begin
      gate_open  <= 1'b1;
      hold_count <= 3'(HOLD_CYCLES - 1);
    end else if (activity) begin
      gate_open  <= 1'b1;
      hold_count <= 3'(HOLD_CYCLES - 1);
    end else if (hold_count != 3'd0) begin
      hold_count <= hold_count - 3'd1;
    end else begin
      gate_open <= 1'b0;
    end
  end

  // The synchronized reset opens the gate in its first cycle, so that the gated
  // registers see even the shortest core reset.
  assign gate_enable = rst | gate_open;

endmodule
