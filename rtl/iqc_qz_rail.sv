// Noise-feedback loop of one rail
//
// Errors are held as u = 512 - e (0 to 1024), which is exactly the low ten bits of w in range,
// so forming the next error needs no subtractor. Every coefficient term c*e then becomes a
// per-block constant, a shifted and optionally inverted copy of u, and a carry-in, and the
// constants are folded into the sum one stage ahead. The loop itself is one 20-bit add of
// the held sum and the c1 term, followed by the range check and the output muxes.
module iqc_qz_rail (
  input  logic               clk,
  input  logic               stage1_valid,
  input  logic               stage1_first,
  input  logic               stage1_clear,
  input  logic [3:0]         stage1_carrier,
  input  logic signed [19:0] stage1_scaled,
  input  logic signed [12:0] stage1_constant,
  input  logic [4:0]         stage1_c2_select,
  input  logic               stage2_valid,
  input  logic               stage2_last,
  input  logic [3:0]         stage2_carrier,
  input  logic [4:0]         stage2_c1_select,
  input  logic               forward,
  output logic [8:0]         mantissa
);

  localparam logic [10:0] ERROR_ZERO = 11'd512;

  // Coefficient term: select bits are {invert, left1, same, right1, right2}
  function automatic logic [19:0] term_operand(input logic [10:0] held, input logic [4:0] select);
    logic [11:0] shifted;
    shifted = ({12{select[0]}} & {3'b0, held[10:2]})
            | ({12{select[1]}} & {2'b0, held[10:1]})
            | ({12{select[2]}} & {1'b0, held})
            | ({12{select[3]}} & {held, 1'b0});
    return {8'd0, shifted} ^ {20{select[4]}};
  endfunction

  function automatic logic term_carry(input logic [1:0] held_low, input logic invert, input logic [1:0] right);
    return invert ^ ((right[0] && (held_low != 2'd0)) || (right[1] && held_low[0]));
  endfunction

  // Stored errors per carrier
  logic [10:0] stored_last  [16];
  logic [10:0] stored_older [16];
  logic [10:0] held_error;

  // Stage 2: scaled sample, constants and the c2 term
  logic [10:0]        older_error;
  logic signed [19:0] partial_sum;

  always_comb begin
    older_error = held_error;
    if (stage1_first) begin
      if (stage1_clear) begin
        older_error = ERROR_ZERO;
      end else if (!forward) begin
        older_error = stored_older[stage1_carrier];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      partial_sum <= stage1_scaled + 20'(stage1_constant) + signed'(term_operand(older_error, stage1_c2_select))
                   + 20'(term_carry(older_error[1:0], stage1_c2_select[4], stage1_c2_select[1:0]));
    end
  end

  // Stage 3: the one-cycle loop
  logic signed [19:0] rounded;
  logic               in_range;
  logic [10:0]        next_error;
  logic [8:0]         next_mantissa;

  assign rounded  = partial_sum + signed'(term_operand(held_error, stage2_c1_select))
                  + 20'(term_carry(held_error[1:0], stage2_c1_select[4], stage2_c1_select[1:0]));
  assign in_range = (rounded[19] == rounded[18]);

  always_comb begin
    if (in_range) begin
      next_error    = {1'b0, rounded[9:0]};
      next_mantissa = rounded[18:10];
    end else if (rounded[19]) begin
      next_error    = 11'd0;
      next_mantissa = 9'h100;
    end else begin
      next_error    = 11'd1024;
      next_mantissa = 9'h0ff;
    end
  end

  // A new block loads e[n-1] here while the previous block may still be in stage 3, so the
  // loop output is forwarded when both belong to the same carrier.
  always_ff @(posedge clk) begin
    if (stage1_valid && stage1_first) begin
      if (stage1_clear) begin
        held_error <= ERROR_ZERO;
      end else if (forward) begin
        held_error <= next_error;
      end else begin
        held_error <= stored_last[stage1_carrier];
      end
    end else if (stage2_valid) begin
      held_error <= next_error;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid && stage2_last) begin
      stored_last[stage2_carrier]  <= next_error;
      stored_older[stage2_carrier] <= held_error;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      mantissa <= next_mantissa;
    end
  end

endmodule
