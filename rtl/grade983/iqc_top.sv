// Kushiro-IQC top: eight branch partitions, staging, framer, stream port and ring
//
// Each partition's blocks collect in a staging FIFO above it. A round-robin framer takes one
// whole block at a time, prefixes the eCPRI header with the branch's sequence number and
// sends three beats through a register slice to st_*. The framer reads the FIFOs over two
// buses that pass the FIFOs in turn, branches 0 to 3 from the west and 7 to 4 from the east.
// The ring runs from ring_in_* through the top node and the partitions in branch order, and
// ring_out_* comes straight from the output register of u_branch7.
module iqc_top (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic         bi0_valid,
  input  logic         bi0_first,
  input  logic [3:0]   bi0_carrier,
  input  logic [31:0]  bi0_data,

  input  logic         bi1_valid,
  input  logic         bi1_first,
  input  logic [3:0]   bi1_carrier,
  input  logic [31:0]  bi1_data,

  input  logic         bi2_valid,
  input  logic         bi2_first,
  input  logic [3:0]   bi2_carrier,
  input  logic [31:0]  bi2_data,

  input  logic         bi3_valid,
  input  logic         bi3_first,
  input  logic [3:0]   bi3_carrier,
  input  logic [31:0]  bi3_data,

  input  logic         bi4_valid,
  input  logic         bi4_first,
  input  logic [3:0]   bi4_carrier,
  input  logic [31:0]  bi4_data,

  input  logic         bi5_valid,
  input  logic         bi5_first,
  input  logic [3:0]   bi5_carrier,
  input  logic [31:0]  bi5_data,

  input  logic         bi6_valid,
  input  logic         bi6_first,
  input  logic [3:0]   bi6_carrier,
  input  logic [31:0]  bi6_data,

  input  logic         bi7_valid,
  input  logic         bi7_first,
  input  logic [3:0]   bi7_carrier,
  input  logic [31:0]  bi7_data,

  output logic         st_tvalid,
  input  logic         st_tready,
  output logic [127:0] st_tdata,
  output logic [15:0]  st_tkeep,
  output logic         st_tlast,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  // Chains 9 to 13 of scan_in are stitched after placement.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [13:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [13:0]  scan_out
);

  // Resets for the top's own logic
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

  // Partition outputs
  logic [7:0]       bo_valid;
  logic [7:0]       bo_ready;
  logic [7:0]       bo_last;
  logic [7:0][3:0]  bo_carrier;
  logic [7:0][63:0] bo_data;

  // Ring hops and scan chains, index b+1 after u_branch<b>
  logic [8:0]       ring_valid;
  logic [8:0][31:0] ring_data;
  logic [8:0][8:0]  scan_chain;

  logic [4:0]       ru_id;

  iqc_top_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0]),
    .ru_id          (ru_id)
  );

  assign ring_out_valid = ring_valid[8];
  assign ring_out_data  = ring_data[8];

  assign scan_chain[0]  = scan_in[8:0];
  assign scan_out[8:0]  = scan_chain[8];
  assign scan_out[13:9] = 5'd0;

  // Partitions
  iqc_branch u_branch0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .bi_valid       (bi0_valid),
    .bi_first       (bi0_first),
    .bi_carrier     (bi0_carrier),
    .bi_data        (bi0_data),
    .bo_valid       (bo_valid[0]),
    .bo_ready       (bo_ready[0]),
    .bo_last        (bo_last[0]),
    .bo_carrier     (bo_carrier[0]),
    .bo_data        (bo_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  iqc_branch u_branch1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .bi_valid       (bi1_valid),
    .bi_first       (bi1_first),
    .bi_carrier     (bi1_carrier),
    .bi_data        (bi1_data),
    .bo_valid       (bo_valid[1]),
    .bo_ready       (bo_ready[1]),
    .bo_last        (bo_last[1]),
    .bo_carrier     (bo_carrier[1]),
    .bo_data        (bo_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );

  iqc_branch u_branch2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .bi_valid       (bi2_valid),
    .bi_first       (bi2_first),
    .bi_carrier     (bi2_carrier),
    .bi_data        (bi2_data),
    .bo_valid       (bo_valid[2]),
    .bo_ready       (bo_ready[2]),
    .bo_last        (bo_last[2]),
    .bo_carrier     (bo_carrier[2]),
    .bo_data        (bo_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3])
  );

  iqc_branch u_branch3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .bi_valid       (bi3_valid),
    .bi_first       (bi3_first),
    .bi_carrier     (bi3_carrier),
    .bi_data        (bi3_data),
    .bo_valid       (bo_valid[3]),
    .bo_ready       (bo_ready[3]),
    .bo_last        (bo_last[3]),
    .bo_carrier     (bo_carrier[3]),
    .bo_data        (bo_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4])
  );

  iqc_branch u_branch4 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .bi_valid       (bi4_valid),
    .bi_first       (bi4_first),
    .bi_carrier     (bi4_carrier),
    .bi_data        (bi4_data),
    .bo_valid       (bo_valid[4]),
    .bo_ready       (bo_ready[4]),
    .bo_last        (bo_last[4]),
    .bo_carrier     (bo_carrier[4]),
    .bo_data        (bo_data[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[4]),
    .scan_out       (scan_chain[5])
  );

  iqc_branch u_branch5 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .bi_valid       (bi5_valid),
    .bi_first       (bi5_first),
    .bi_carrier     (bi5_carrier),
    .bi_data        (bi5_data),
    .bo_valid       (bo_valid[5]),
    .bo_ready       (bo_ready[5]),
    .bo_last        (bo_last[5]),
    .bo_carrier     (bo_carrier[5]),
    .bo_data        (bo_data[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[5]),
    .scan_out       (scan_chain[6])
  );

  iqc_branch u_branch6 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .bi_valid       (bi6_valid),
    .bi_first       (bi6_first),
    .bi_carrier     (bi6_carrier),
    .bi_data        (bi6_data),
    .bo_valid       (bo_valid[6]),
    .bo_ready       (bo_ready[6]),
    .bo_last        (bo_last[6]),
    .bo_carrier     (bo_carrier[6]),
    .bo_data        (bo_data[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[6]),
    .scan_out       (scan_chain[7])
  );

  iqc_branch u_branch7 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .bi_valid       (bi7_valid),
    .bi_first       (bi7_first),
    .bi_carrier     (bi7_carrier),
    .bi_data        (bi7_data),
    .bo_valid       (bo_valid[7]),
    .bo_ready       (bo_ready[7]),
    .bo_last        (bo_last[7]),
    .bo_carrier     (bo_carrier[7]),
    .bo_data        (bo_data[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[7]),
    .scan_out       (scan_chain[8])
  );

  // Staging
  logic [7:0]       block_ready;
  logic [7:0]       claim;
  logic [7:0]       next_select;
  logic             load_current;
  logic             issue;
  logic             pop_two;
  logic [7:0]       stage_busy;
  logic [7:0]       stage_clock_enable;
  logic [7:0]       stage_clk;

  // Read buses, active low, index b after u_stage<b>
  // The buses are kept, so that synthesis leaves one OR at each FIFO. Without the attribute it
  // merges each half into one wide OR of four FIFOs' words, and all eight buses meet in the middle
  // of the strip again.
  (* keep *) logic [7:0][63:0] read_first_n;
  (* keep *) logic [7:0][63:0] read_second_n;
  (* keep *) logic [7:0][7:0]  read_sequence_n;
  (* keep *) logic [7:0][3:0]  read_carrier_n;

  // Staging clock gates
  // Each branch's staging FIFO runs only while a word arrives, a word waits in it, or the framer
  // moves its selection to or from it, so the top's largest bank of flops stops with the branches
  // when they idle.
  for (genvar b = 0; b < 8; b++) begin : g_stage_gate
    assign stage_clock_enable[b] = core_rst | bo_valid[b] | stage_busy[b];

    iqc_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (stage_clock_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[b])
    );
  end

  iqc_stage_fifo u_stage0 (
    .clk                 (stage_clk[0]),
    .rst                 (core_rst),
    .bo_valid            (bo_valid[0]),
    .bo_ready            (bo_ready[0]),
    .bo_last             (bo_last[0]),
    .bo_carrier          (bo_carrier[0]),
    .bo_data             (bo_data[0]),
    .block_ready         (block_ready[0]),
    .claim               (claim[0]),
    .load_current        (load_current),
    .next_select         (next_select[0]),
    .issue               (issue),
    .pop_two             (pop_two),
    .read_first_in_n     ('1),
    .read_second_in_n    ('1),
    .read_sequence_in_n  ('1),
    .read_carrier_in_n   ('1),
    .read_first_out_n    (read_first_n[0]),
    .read_second_out_n   (read_second_n[0]),
    .read_sequence_out_n (read_sequence_n[0]),
    .read_carrier_out_n  (read_carrier_n[0]),
    .busy                (stage_busy[0])
  );

  iqc_stage_fifo u_stage1 (
    .clk                 (stage_clk[1]),
    .rst                 (core_rst),
    .bo_valid            (bo_valid[1]),
    .bo_ready            (bo_ready[1]),
    .bo_last             (bo_last[1]),
    .bo_carrier          (bo_carrier[1]),
    .bo_data             (bo_data[1]),
    .block_ready         (block_ready[1]),
    .claim               (claim[1]),
    .load_current        (load_current),
    .next_select         (next_select[1]),
    .issue               (issue),
    .pop_two             (pop_two),
    .read_first_in_n     (read_first_n[0]),
    .read_second_in_n    (read_second_n[0]),
    .read_sequence_in_n  (read_sequence_n[0]),
    .read_carrier_in_n   (read_carrier_n[0]),
    .read_first_out_n    (read_first_n[1]),
    .read_second_out_n   (read_second_n[1]),
    .read_sequence_out_n (read_sequence_n[1]),
    .read_carrier_out_n  (read_carrier_n[1]),
    .busy                (stage_busy[1])
  );

  iqc_stage_fifo u_stage2 (
    .clk                 (stage_clk[2]),
    .rst                 (core_rst),
    .bo_valid            (bo_valid[2]),
    .bo_ready            (bo_ready[2]),
    .bo_last             (bo_last[2]),
    .bo_carrier          (bo_carrier[2]),
    .bo_data             (bo_data[2]),
    .block_ready         (block_ready[2]),
    .claim               (claim[2]),
    .load_current        (load_current),
    .next_select         (next_select[2]),
    .issue               (issue),
    .pop_two             (pop_two),
    .read_first_in_n     (read_first_n[1]),
    .read_second_in_n    (read_second_n[1]),
    .read_sequence_in_n  (read_sequence_n[1]),
    .read_carrier_in_n   (read_carrier_n[1]),
    .read_first_out_n    (read_first_n[2]),
    .read_second_out_n   (read_second_n[2]),
    .read_sequence_out_n (read_sequence_n[2]),
    .read_carrier_out_n  (read_carrier_n[2]),
    .busy                (stage_busy[2])
  );

  iqc_stage_fifo u_stage3 (
    .clk                 (stage_clk[3]),
    .rst                 (core_rst),
    .bo_valid            (bo_valid[3]),
    .bo_ready            (bo_ready[3]),
    .bo_last             (bo_last[3]),
    .bo_carrier          (bo_carrier[3]),
    .bo_data             (bo_data[3]),
    .block_ready         (block_ready[3]),
    .claim               (claim[3]),
    .load_current        (load_current),
    .next_select         (next_select[3]),
    .issue               (issue),
    .pop_two             (pop_two),
    .read_first_in_n     (read_first_n[2]),
    .read_second_in_n    (read_second_n[2]),
    .read_sequence_in_n  (read_sequence_n[2]),
    .read_carrier_in_n   (read_carrier_n[2]),
    .read_first_out_n    (read_first_n[3]),
    .read_second_out_n   (read_second_n[3]),
    .read_sequence_out_n (read_sequence_n[3]),
    .read_carrier_out_n  (read_carrier_n[3]),
    .busy                (stage_busy[3])
  );

  iqc_stage_fifo u_stage4 (
    .clk                 (stage_clk[4]),
    .rst                 (core_rst),
    .bo_valid            (bo_valid[4]),
    .bo_ready            (bo_ready[4]),
    .bo_last             (bo_last[4]),
    .bo_carrier          (bo_carrier[4]),
    .bo_data             (bo_data[4]),
    .block_ready         (block_ready[4]),
    .claim               (claim[4]),
    .load_current        (load_current),
    .next_select         (next_select[4]),
    .issue               (issue),
    .pop_two             (pop_two),
    .read_first_in_n     (read_first_n[5]),
    .read_second_in_n    (read_second_n[5]),
    .read_sequence_in_n  (read_sequence_n[5]),
    .read_carrier_in_n   (read_carrier_n[5]),
    .read_first_out_n    (read_first_n[4]),
    .read_second_out_n   (read_second_n[4]),
    .read_sequence_out_n (read_sequence_n[4]),
    .read_carrier_out_n  (read_carrier_n[4]),
    .busy                (stage_busy[4])
  );

  iqc_stage_fifo u_stage5 (
    .clk                 (stage_clk[5]),
    .rst                 (core_rst),
    .bo_valid            (bo_valid[5]),
    .bo_ready            (bo_ready[5]),
    .bo_last             (bo_last[5]),
    .bo_carrier          (bo_carrier[5]),
    .bo_data             (bo_data[5]),
    .block_ready         (block_ready[5]),
    .claim               (claim[5]),
    .load_current        (load_current),
    .next_select         (next_select[5]),
    .issue               (issue),
    .pop_two             (pop_two),
    .read_first_in_n     (read_first_n[6]),
    .read_second_in_n    (read_second_n[6]),
    .read_sequence_in_n  (read_sequence_n[6]),
    .read_carrier_in_n   (read_carrier_n[6]),
    .read_first_out_n    (read_first_n[5]),
    .read_second_out_n   (read_second_n[5]),
    .read_sequence_out_n (read_sequence_n[5]),
    .read_carrier_out_n  (read_carrier_n[5]),
    .busy                (stage_busy[5])
  );

  iqc_stage_fifo u_stage6 (
    .clk                 (stage_clk[6]),
    .rst                 (core_rst),
    .bo_valid            (bo_valid[6]),
    .bo_ready            (bo_ready[6]),
    .bo_last             (bo_last[6]),
    .bo_carrier          (bo_carrier[6]),
    .bo_data             (bo_data[6]),
    .block_ready         (block_ready[6]),
    .claim               (claim[6]),
    .load_current        (load_current),
    .next_select         (next_select[6]),
    .issue               (issue),
    .pop_two             (pop_two),
    .read_first_in_n     (read_first_n[7]),
    .read_second_in_n    (read_second_n[7]),
    .read_sequence_in_n  (read_sequence_n[7]),
    .read_carrier_in_n   (read_carrier_n[7]),
    .read_first_out_n    (read_first_n[6]),
    .read_second_out_n   (read_second_n[6]),
    .read_sequence_out_n (read_sequence_n[6]),
    .read_carrier_out_n  (read_carrier_n[6]),
    .busy                (stage_busy[6])
  );

  iqc_stage_fifo u_stage7 (
    .clk                 (stage_clk[7]),
    .rst                 (core_rst),
    .bo_valid            (bo_valid[7]),
    .bo_ready            (bo_ready[7]),
    .bo_last             (bo_last[7]),
    .bo_carrier          (bo_carrier[7]),
    .bo_data             (bo_data[7]),
    .block_ready         (block_ready[7]),
    .claim               (claim[7]),
    .load_current        (load_current),
    .next_select         (next_select[7]),
    .issue               (issue),
    .pop_two             (pop_two),
    .read_first_in_n     ('1),
    .read_second_in_n    ('1),
    .read_sequence_in_n  ('1),
    .read_carrier_in_n   ('1),
    .read_first_out_n    (read_first_n[7]),
    .read_second_out_n   (read_second_n[7]),
    .read_sequence_out_n (read_sequence_n[7]),
    .read_carrier_out_n  (read_carrier_n[7]),
    .busy                (stage_busy[7])
  );

  // Framer and stream port
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_ready;

  iqc_framer u_framer (
    .clk              (core_clk),
    .rst              (core_rst),
    .ru_id            (ru_id),
    .block_ready      (block_ready),
    .claim            (claim),
    .next_select      (next_select),
    .load_current     (load_current),
    .issue            (issue),
    .pop_two          (pop_two),
    .first_word_n     ({read_first_n[4], read_first_n[3]}),
    .second_word_n    ({read_second_n[4], read_second_n[3]}),
    .block_sequence_n ({read_sequence_n[4], read_sequence_n[3]}),
    .block_carrier_n  ({read_carrier_n[4], read_carrier_n[3]}),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .beat_ready       (beat_ready)
  );

  iqc_stream_slice u_stream_slice (
    .clk       (core_clk),
    .rst       (core_rst),
    .in_valid  (beat_valid),
    .in_data   (beat_data),
    .in_last   (beat_last),
    .in_ready  (beat_ready),
    .st_tvalid (st_tvalid),
    .st_tready (st_tready),
    .st_tdata  (st_tdata),
    .st_tkeep  (st_tkeep),
    .st_tlast  (st_tlast)
  );

endmodule
