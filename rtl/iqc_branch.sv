// Branch partition: one antenna branch of the compressor
module iqc_branch #(
  parameter int TAPS = 31
) (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        bi_valid,
  input  logic        bi_first,
  input  logic [3:0]  bi_carrier,
  input  logic [31:0] bi_data,
  output logic        bo_valid,
  input  logic        bo_ready,
  output logic        bo_last,
  output logic [3:0]  bo_carrier,
  output logic [63:0] bo_data,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Branch clock gate
  logic gated_clk;
  logic gate_enable;

  iqc_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Resets
  logic core_rst;
  logic ring_rst;

  iqc_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  iqc_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst)
  );

  // Ring node
  logic         cfg_request;
  logic [15:0]  cfg_enable_shadow;
  logic [127:0] cfg_profile_shadow;
  logic         cfg_acknowledge;
  logic         cfg_loaded;
  logic         status_request;
  logic [15:0]  status_malformed_shadow;
  logic [15:0]  status_dropped_shadow;
  logic         status_acknowledge;

  iqc_ring_node u_ring_node (
    .clk                     (ring_clk),
    .rst                     (ring_rst),
    .core_rst                (core_rst),
    .ring_in_valid           (ring_in_valid),
    .ring_in_data            (ring_in_data),
    .ring_out_valid          (ring_out_valid),
    .ring_out_data           (ring_out_data),
    .cfg_request             (cfg_request),
    .cfg_enable_shadow       (cfg_enable_shadow),
    .cfg_profile_shadow      (cfg_profile_shadow),
    .cfg_acknowledge         (cfg_acknowledge),
    .cfg_loaded              (cfg_loaded),
    .status_request          (status_request),
    .status_malformed_shadow (status_malformed_shadow),
    .status_dropped_shadow   (status_dropped_shadow),
    .status_acknowledge      (status_acknowledge)
  );

  // Configuration and status, core end
  logic         gate_open;
  logic         cfg_wake;
  logic [15:0]  cfg_enable;
  logic [127:0] cfg_profile;
  logic [15:0]  cfg_enabled_pulse;
  logic         stat_malformed;
  logic         stat_dropped;

  iqc_cfg_receiver u_cfg_receiver (
    .clk                (core_clk),
    .rst                (core_rst),
    .cfg_request        (cfg_request),
    .cfg_enable_shadow  (cfg_enable_shadow),
    .cfg_profile_shadow (cfg_profile_shadow),
    .gate_open          (gate_open),
    .cfg_acknowledge    (cfg_acknowledge),
    .cfg_loaded         (cfg_loaded),
    .cfg_wake           (cfg_wake),
    .cfg_enable         (cfg_enable),
    .cfg_profile        (cfg_profile),
    .cfg_enabled_pulse  (cfg_enabled_pulse)
  );

  iqc_status_sender u_status_sender (
    .clk                     (core_clk),
    .rst                     (core_rst),
    .stat_malformed          (stat_malformed),
    .stat_dropped            (stat_dropped),
    .status_acknowledge      (status_acknowledge),
    .status_request          (status_request),
    .status_malformed_shadow (status_malformed_shadow),
    .status_dropped_shadow   (status_dropped_shadow)
  );

  // Gate control
  logic in_wake;
  logic in_busy;
  logic hb_busy;
  logic bk_busy;

  iqc_gate_ctrl u_gate_ctrl (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_wake     (in_wake),
    .in_busy     (in_busy),
    .hb_busy     (hb_busy),
    .bk_busy     (bk_busy),
    .cfg_wake    (cfg_wake),
    .gate_enable (gate_enable),
    .gate_open   (gate_open)
  );

  // Data path
  logic        dec_valid;
  logic [3:0]  dec_carrier;
  logic [3:0]  dec_index;
  logic [15:0] dec_i;
  logic [15:0] dec_q;
  logic        dec_abort;

  iqc_front #(
    .TAPS (TAPS)
  ) u_front (
    .core_clk          (core_clk),
    .gated_clk         (gated_clk),
    .rst               (core_rst),
    .bi_valid          (bi_valid),
    .bi_first          (bi_first),
    .bi_carrier        (bi_carrier),
    .bi_data           (bi_data),
    .cfg_enable        (cfg_enable),
    .cfg_enabled_pulse (cfg_enabled_pulse),
    .in_wake           (in_wake),
    .in_busy           (in_busy),
    .hb_busy           (hb_busy),
    .stat_malformed    (stat_malformed),
    .dec_valid         (dec_valid),
    .dec_carrier       (dec_carrier),
    .dec_index         (dec_index),
    .dec_i             (dec_i),
    .dec_q             (dec_q),
    .dec_abort         (dec_abort)
  );

  iqc_back u_back (
    .gated_clk         (gated_clk),
    .rst               (core_rst),
    .dec_valid         (dec_valid),
    .dec_carrier       (dec_carrier),
    .dec_index         (dec_index),
    .dec_i             (dec_i),
    .dec_q             (dec_q),
    .dec_abort         (dec_abort),
    .cfg_profile       (cfg_profile),
    .cfg_enabled_pulse (cfg_enabled_pulse),
    .bk_busy           (bk_busy),
    .stat_dropped      (stat_dropped),
    .bo_valid          (bo_valid),
    .bo_ready          (bo_ready),
    .bo_last           (bo_last),
    .bo_carrier        (bo_carrier),
    .bo_data           (bo_data)
  );

endmodule
