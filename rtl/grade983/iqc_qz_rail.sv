// Noise-feedback loop of one rail
//
// Errors are held as u = 512 - e (0 to 1024), which is exactly the low ten bits of w in range,
// so forming the next error needs no subtractor. Every coefficient term c*e then becomes a
// per-block constant, a 12-bit shifted and optionally inverted copy of u, and a carry-in, and
// the constants are folded into the sum one stage ahead. The loop adds the c1 term to the low
// 12 bits of the held sum, and that carry picks the upper bits or their increment, each with its
// range check already done.
module iqc_qz_rail (
  input  logic               clk,
  input  logic               block_first,
  input  logic               block_clear,
  input  logic [3:0]         block_carrier,
  input  logic               forward_ahead,
  input  logic               store_ahead,
  input  logic               stage1_valid,
  input  logic               stage1_first,
  input  logic               stage1_clear,
  input  logic [3:0]         stage1_carrier,
  input  logic signed [19:0] stage1_scaled,
  input  logic signed [14:0] stage1_constant,
  input  logic [4:0]         stage1_c2_select,
  input  logic               stage2_valid,
  input  logic               stage2_last,
  input  logic [3:0]         stage2_carrier,
  input  logic [4:0]         stage2_c1_select,
  output logic [8:0]         mantissa
);

  localparam logic [10:0] ERROR_ZERO = 11'd512;

  // Coefficient term: select bits are {invert, left1, same, right1, right2}
  function automatic logic [11:0] term_operand(input logic [10:0] held, input logic [4:0] select);
    logic [11:0] shifted;
    shifted = ({12{select[0]}} & {3'b0, held[10:2]})
            | ({12{select[1]}} & {2'b0, held[10:1]})
            | ({12{select[2]}} & {1'b0, held})
            | ({12{select[3]}} & {held, 1'b0});
    return shifted ^ {12{select[4]}};
  endfunction

  function automatic logic term_carry(input logic [1:0] held_low, input logic invert, input logic [1:0] right);
    return invert ^ ((right[0] && (held_low != 2'd0)) || (right[1] && held_low[0]));
  endfunction

  // Stored errors per carrier
  logic [10:0] stored_last  [16];
  logic [10:0] stored_older [16];
  logic [10:0] held_error;

  // Stage 1: e[n-2] of a new block
  // The previous block of the carrier can still be writing its errors back in this cycle, so
  // that write is bypassed. When it is still in stage 2 at the next cycle, the held error is
  // used instead, exactly as for the samples inside a block.
  logic        stage1_forward;
  logic        stage1_take_stored;
  logic [10:0] stage1_older;

  always_ff @(posedge clk) begin
    stage1_forward     <= forward_ahead;
    stage1_take_stored <= block_first && (block_clear || !forward_ahead);
  end

  always_ff @(posedge clk) begin
    if (block_first) begin
      if (block_clear) begin
        stage1_older <= ERROR_ZERO;
      end else if (store_ahead) begin
        stage1_older <= held_error;
      end else begin
        stage1_older <= stored_older[block_carrier];
      end
    end
  end

  // Stage 2: scaled sample, constants and the c2 term
  logic [10:0]        older_error;
  logic signed [19:0] partial_sum;

  assign older_error = stage1_take_stored ? stage1_older : held_error;

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      partial_sum <= stage1_scaled + 20'(stage1_constant) + 20'(term_operand(older_error, stage1_c2_select))
                   + 20'(term_carry(older_error[1:0], stage1_c2_select[4], stage1_c2_select[1:0]));
    end
  end

  // Stage 3: the one-cycle loop
  logic [12:0] low_sum;
  logic [7:0]  high_same;
  logic [7:0]  high_carry;
  logic        same_in_range;
  logic        carry_in_range;
  logic [7:0]  high;
  logic        in_range;
  logic [10:0] next_error;
  logic [8:0]  next_mantissa;

  assign low_sum = {1'b0, partial_sum[11:0]} + {1'b0, term_operand(held_error, stage2_c1_select)}
                 + 13'(term_carry(held_error[1:0], stage2_c1_select[4], stage2_c1_select[1:0]));

  // Upper bits for either carry out of the low sum
  assign high_same      = partial_sum[19:12];
  assign high_carry     = partial_sum[19:12] + 8'd1;
  assign same_in_range  = (high_same[7] == high_same[6]);
  assign carry_in_range = (high_carry[7] == high_carry[6]);

  assign high     = low_sum[12] ? high_carry : high_same;
  assign in_range = low_sum[12] ? carry_in_range : same_in_range;

  always_comb begin
    if (in_range) begin
      next_error    = {1'b0, low_sum[9:0]};
      next_mantissa = {high[6:0], low_sum[11:10]};
    end else if (high[7]) begin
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
      end else if (stage1_forward) begin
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
