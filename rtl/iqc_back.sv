// Back half of the branch: block buffer, quantizer, packer and output queue
module iqc_back (
  input  logic         gated_clk,
  input  logic         rst,
  input  logic         dec_valid,
  input  logic [3:0]   dec_carrier,
  input  logic [3:0]   dec_index,
  input  logic [15:0]  dec_i,
  input  logic [15:0]  dec_q,
  input  logic         dec_abort,
  input  logic [127:0] cfg_profile,
  input  logic [15:0]  cfg_enabled_pulse,
  output logic         bk_busy,
  output logic         stat_dropped,
  output logic         bo_valid,
  input  logic         bo_ready,
  output logic         bo_last,
  output logic [3:0]   bo_carrier,
  output logic [63:0]  bo_data
);

  // Block writer to quantizer
  logic        sample_valid;
  logic [3:0]  sample_index;
  logic [31:0] sample_data;
  logic [3:0]  sample_carrier;
  logic [2:0]  sample_exponent;
  logic        writer_busy;

  iqc_block_writer u_writer (
    .clk             (gated_clk),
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
    .busy            (writer_busy)
  );

  // Quantizer to packer
  logic       mantissa_valid;
  logic [3:0] mantissa_index;
  logic [8:0] mantissa_i;
  logic [8:0] mantissa_q;
  logic [3:0] mantissa_carrier;
  logic [2:0] mantissa_exponent;
  logic       quantizer_busy;

  iqc_quantizer u_quantizer (
    .clk               (gated_clk),
    .rst               (rst),
    .sample_valid      (sample_valid),
    .sample_index      (sample_index),
    .sample_data       (sample_data),
    .sample_carrier    (sample_carrier),
    .sample_exponent   (sample_exponent),
    .cfg_profile       (cfg_profile),
    .cfg_enabled_pulse (cfg_enabled_pulse),
    .mantissa_valid    (mantissa_valid),
    .mantissa_index    (mantissa_index),
    .mantissa_i        (mantissa_i),
    .mantissa_q        (mantissa_q),
    .mantissa_carrier  (mantissa_carrier),
    .mantissa_exponent (mantissa_exponent),
    .busy              (quantizer_busy)
  );

  // Packer to output queue
  logic        word_valid;
  logic [63:0] word_data;
  logic        block_queued;
  logic [3:0]  block_carrier;
  logic        queue_full;
  logic        packer_busy;
  logic        queue_busy;

  iqc_packer u_packer (
    .clk               (gated_clk),
    .rst               (rst),
    .mantissa_valid    (mantissa_valid),
    .mantissa_index    (mantissa_index),
    .mantissa_i        (mantissa_i),
    .mantissa_q        (mantissa_q),
    .mantissa_carrier  (mantissa_carrier),
    .mantissa_exponent (mantissa_exponent),
    .queue_full        (queue_full),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .block_queued      (block_queued),
    .block_carrier     (block_carrier),
    .stat_dropped      (stat_dropped),
    .busy              (packer_busy)
  );

  iqc_out_queue u_queue (
    .clk           (gated_clk),
    .rst           (rst),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .block_queued  (block_queued),
    .block_carrier (block_carrier),
    .queue_full    (queue_full),
    .bo_valid      (bo_valid),
    .bo_ready      (bo_ready),
    .bo_last       (bo_last),
    .bo_carrier    (bo_carrier),
    .bo_data       (bo_data),
    .busy          (queue_busy)
  );

  assign bk_busy = writer_busy || quantizer_busy || packer_busy || queue_busy;

endmodule
