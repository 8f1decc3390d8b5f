// Noise-feedback quantizer
//
// Stage 1 scales each sample by the block exponent and, on the first sample of a block, reads
// the carrier's profile and the carrier's stored errors, and decides whether they carry over or
// come from the block still ahead of it in the pipeline. Stage 2 adds the constants and the c2
// term, and stage 3 closes the one-cycle loop in the two rails.
module iqc_quantizer (
  input  logic         clk,
  input  logic         rst,
  input  logic         sample_valid,
  input  logic [3:0]   sample_index,
  input  logic [31:0]  sample_data,
  input  logic [3:0]   sample_carrier,
  input  logic [2:0]   sample_exponent,
  input  logic [127:0] cfg_profile,
  input  logic [15:0]  cfg_enabled_pulse,
  output logic         mantissa_valid,
  output logic [3:0]   mantissa_index,
  output logic [8:0]   mantissa_i,
  output logic [8:0]   mantissa_q,
  output logic [3:0]   mantissa_carrier,
  output logic [2:0]   mantissa_exponent,
  output logic         busy
);

  // Coefficient code to select bits {invert, left1, same, right1, right2}
  function automatic logic [4:0] coefficient_select(input logic [3:0] code);
    logic [3:0] shift;
    shift[0] = (code[2:0] == 3'd1);
    shift[1] = (code[2:0] == 3'd2);
    shift[2] = (code[2:0] == 3'd3);
    shift[3] = (code[2:0] == 3'd4);
    return {(shift != 4'd0) && !code[3], shift};
  endfunction

  // Constant part of c*e for e = 512 - u
  // An inverted term is a 12-bit operand whose upper bits are all ones, worth -4096 in the
  // 20-bit sums, so that part is taken here and the rails add only 12-bit operands.
  function automatic logic signed [14:0] coefficient_constant(input logic [3:0] code);
    logic signed [14:0] magnitude;
    case (code[2:0])
      3'd1:    magnitude = 15'sd128;
      3'd2:    magnitude = 15'sd256;
      3'd3:    magnitude = 15'sd512;
      3'd4:    magnitude = 15'sd1024;
      default: magnitude = 15'sd0;
    endcase
    if (code[3]) begin
      return -magnitude;
    end
    if (magnitude != 15'sd0) begin
      return magnitude - 15'sd4096;
    end
    return 15'sd0;
  endfunction

  // Carrier state
  logic [15:0] fresh;
  logic [2:0]  last_exponent [16];
  logic        block_first;
  logic        block_clear;

  assign block_first = sample_valid && (sample_index == 4'd0);
  assign block_clear = fresh[sample_carrier] || (last_exponent[sample_carrier] != sample_exponent);

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= '1;
    end else begin
      for (int carrier = 0; carrier < 16; carrier++) begin
        if (cfg_enabled_pulse[carrier]) begin
          fresh[carrier] <= 1'b1;
        end else if (block_first && (sample_carrier == 4'(carrier))) begin
          fresh[carrier] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_first) begin
      last_exponent[sample_carrier] <= sample_exponent;
    end
  end

  // Stage 1
  logic [7:0]         profile;
  logic               stage1_valid;
  logic [3:0]         stage1_index;
  logic signed [19:0] stage1_scaled_i;
  logic signed [19:0] stage1_scaled_q;
  logic [3:0]         stage1_carrier;
  logic [2:0]         stage1_exponent;
  logic               stage1_clear;
  logic signed [14:0] stage1_constant;
  logic [4:0]         stage1_c1_select;
  logic [4:0]         stage1_c2_select;
  logic [3:0]         scale_shift;

  assign profile     = cfg_profile[8 * sample_carrier +: 8];
  assign scale_shift = 4'd10 - {1'b0, sample_exponent};

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      stage1_index    <= sample_index;
      stage1_scaled_i <= 20'(signed'(sample_data[31:16])) <<< scale_shift;
      stage1_scaled_q <= 20'(signed'(sample_data[15:0])) <<< scale_shift;
    end
    if (block_first) begin
      stage1_carrier   <= sample_carrier;
      stage1_exponent  <= sample_exponent;
      stage1_clear     <= block_clear;
      stage1_constant  <= 15'sd512 + coefficient_constant(profile[3:0]) + coefficient_constant(profile[7:4]);
      stage1_c1_select <= coefficient_select(profile[3:0]);
      stage1_c2_select <= coefficient_select(profile[7:4]);
    end
  end

  // Stage 2
  logic        stage1_first;
  logic        stage2_valid;
  logic [3:0]  stage2_index;
  logic [3:0]  stage2_carrier;
  logic [2:0]  stage2_exponent;
  logic [4:0]  stage2_c1_select;
  logic        stage2_last;

  assign stage1_first = stage1_valid && (stage1_index == 4'd0);
  assign stage2_last  = (stage2_index == 4'd15);

  // Error sources of the next block, one cycle ahead
  // A block whose last sample is in stage 1 now is in stage 2 when the new block reaches stage 1,
  // and one whose last sample is in stage 2 now stores its errors at this edge.
  logic forward_ahead;
  logic store_ahead;

  assign forward_ahead = stage1_valid && (stage1_index == 4'd15) && (stage1_carrier == sample_carrier);
  assign store_ahead   = stage2_valid && stage2_last && (stage2_carrier == sample_carrier);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_index <= stage1_index;
    end
    if (stage1_first) begin
      stage2_carrier   <= stage1_carrier;
      stage2_exponent  <= stage1_exponent;
      stage2_c1_select <= stage1_c1_select;
    end
  end

  // Stage 3
  iqc_qz_rail u_rail_i (
    .clk              (clk),
    .block_first      (block_first),
    .block_clear      (block_clear),
    .block_carrier    (sample_carrier),
    .forward_ahead    (forward_ahead),
    .store_ahead      (store_ahead),
    .stage1_valid     (stage1_valid),
    .stage1_first     (stage1_first),
    .stage1_clear     (stage1_clear),
    .stage1_carrier   (stage1_carrier),
    .stage1_scaled    (stage1_scaled_i),
    .stage1_constant  (stage1_constant),
    .stage1_c2_select (stage1_c2_select),
    .stage2_valid     (stage2_valid),
    .stage2_last      (stage2_last),
    .stage2_carrier   (stage2_carrier),
    .stage2_c1_select (stage2_c1_select),
    .mantissa         (mantissa_i)
  );

  iqc_qz_rail u_rail_q (
    .clk              (clk),
    .block_first      (block_first),
    .block_clear      (block_clear),
    .block_carrier    (sample_carrier),
    .forward_ahead    (forward_ahead),
    .store_ahead      (store_ahead),
    .stage1_valid     (stage1_valid),
    .stage1_first     (stage1_first),
    .stage1_clear     (stage1_clear),
    .stage1_carrier   (stage1_carrier),
    .stage1_scaled    (stage1_scaled_q),
    .stage1_constant  (stage1_constant),
    .stage1_c2_select (stage1_c2_select),
    .stage2_valid     (stage2_valid),
    .stage2_last      (stage2_last),
    .stage2_carrier   (stage2_carrier),
    .stage2_c1_select (stage2_c1_select),
    .mantissa         (mantissa_q)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      mantissa_valid <= 1'b0;
    end else begin
      mantissa_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      mantissa_index    <= stage2_index;
      mantissa_carrier  <= stage2_carrier;
      mantissa_exponent <= stage2_exponent;
    end
  end

  assign busy = stage1_valid || stage2_valid || mantissa_valid;

endmodule
