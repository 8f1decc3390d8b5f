// Proof that no block reaches the quantizer in the cycle after the last sample of a block
module quantizer_carry_over #(
  parameter bit SPACING = 1'b1
) (
  input logic        clk,
  input logic        rst,
  input logic        dec_valid,
  input logic [3:0]  dec_carrier,
  input logic [3:0]  dec_index,
  input logic [15:0] dec_i,
  input logic [15:0] dec_q,
  input logic        dec_abort
);

  logic        sample_valid;
  logic [3:0]  sample_index;
  logic [31:0] sample_data;
  logic [3:0]  sample_carrier;
  logic [2:0]  sample_exponent;
  logic        busy;

  iqc_block_writer u_writer (
    .clk             (clk),
    .rst             (rst),
    .dec_valid       (dec_valid),
    .dec_carrier     (dec_carrier),
    .dec_index       (dec_index),
    .dec_i           (dec_i),
    .dec_q           (dec_q),
    .dec_abort       (dec_abort),
    .sample_valid    (sample_valid),
    .sample_index    (sample_index),
    .sample_data     (sample_data),
    .sample_carrier  (sample_carrier),
    .sample_exponent (sample_exponent),
    .busy            (busy)
  );

  // The decimated stream as the filter's proof gives it
  stream_rules #(
    .ASSUME  (1'b1),
    .CARRIER (1'b1),
    .SPACING (SPACING)
  ) u_samples (
    .clk     (clk),
    .rst     (rst),
    .valid   (dec_valid),
    .index   (dec_index),
    .carrier (dec_carrier),
    .abort   (dec_abort)
  );

  // Stage 1 of the quantizer holds the sample before: forward_ahead needs it valid with index 15
  logic last_before;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    last_before <= !rst && sample_valid && (sample_index == 4'd15);
    started     <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
    if (started) begin
      assert (!(sample_valid && (sample_index == 4'd0) && last_before));
    end
  end

endmodule
