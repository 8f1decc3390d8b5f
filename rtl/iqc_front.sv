// Front half of the branch: input stage, burst FIFO, history control and halfband filter
module iqc_front #(
  parameter int TAPS = 31
) (
  input  logic        core_clk,
  input  logic        gated_clk,
  input  logic        rst,
  input  logic        bi_valid,
  input  logic        bi_first,
  input  logic [3:0]  bi_carrier,
  input  logic [31:0] bi_data,
  input  logic [15:0] cfg_enable,
  input  logic [15:0] cfg_enabled_pulse,
  output logic        in_wake,
  output logic        in_busy,
  output logic        hb_busy,
  output logic        stat_malformed,
  output logic        dec_valid,
  output logic [3:0]  dec_carrier,
  output logic [3:0]  dec_index,
  output logic [15:0] dec_i,
  output logic [15:0] dec_q,
  output logic        dec_abort
);

  localparam int WORDS = (TAPS - 1) / 2;
  localparam int EVENS = (TAPS - 3) / 4;

  logic        push;
  logic        push_first;
  logic [3:0]  push_carrier;
  logic [31:0] push_data;
  logic        abort;
  logic [3:0]  abort_carrier;

  logic        head_valid;
  logic [63:0] head_pair;
  logic [3:0]  head_index;
  logic        abort_token;
  logic        fifo_busy;

  logic        read;
  logic        read_swap;
  logic        read_zero;
  logic        restore;
  logic [3:0]  read_carrier;
  logic        history_busy;
  logic        filter_busy;

  logic [WORDS-1:0][31:0] line_odd;
  logic [EVENS-1:0][31:0] line_even;
  logic [WORDS-1:0][31:0] shadow_odd;
  logic [EVENS-1:0][31:0] shadow_even;

  // Free-running clock
  iqc_input_stage u_input (
    .core_clk      (core_clk),
    .rst           (rst),
    .bi_valid      (bi_valid),
    .bi_first      (bi_first),
    .bi_carrier    (bi_carrier),
    .bi_data       (bi_data),
    .cfg_enable    (cfg_enable),
    .in_wake       (in_wake),
    .push          (push),
    .push_first    (push_first),
    .push_carrier  (push_carrier),
    .push_data     (push_data),
    .abort         (abort),
    .abort_carrier (abort_carrier)
  );

  assign stat_malformed = abort;

  // Gated clock. The input stage offers a sample or an abort for exactly one cycle,
  // and in_busy keeps the gate open in that cycle, so the edge ending it always takes it.
  iqc_burst_fifo u_fifo (
    .clk         (gated_clk),
    .rst         (rst),
    .push        (push),
    .push_first  (push_first),
    .push_data   (push_data),
    .abort       (abort),
    .read        (read),
    .head_valid  (head_valid),
    .head_pair   (head_pair),
    .head_index  (head_index),
    .abort_token (abort_token),
    .busy        (fifo_busy)
  );

  iqc_history_ctrl #(
    .TAPS (TAPS)
  ) u_history (
    .clk           (gated_clk),
    .rst           (rst),
    .start         (push & push_first),
    .start_carrier (push_carrier),
    .abort         (abort),
    .abort_carrier (abort_carrier),
    .enabled_pulse (cfg_enabled_pulse),
    .head_valid    (head_valid),
    .head_index    (head_index),
    .read          (read),
    .read_swap     (read_swap),
    .read_zero     (read_zero),
    .read_carrier  (read_carrier),
    .line_odd      (line_odd),
    .line_even     (line_even),
    .shadow_odd    (shadow_odd),
    .shadow_even   (shadow_even),
    .restore       (restore),
    .busy          (history_busy)
  );

  iqc_halfband #(
    .TAPS (TAPS)
  ) u_filter (
    .clk           (gated_clk),
    .rst           (rst),
    .in_valid      (read),
    .in_pair       (head_pair),
    .in_index      (head_index),
    .in_carrier    (read_carrier),
    .in_swap       (read_swap),
    .in_restore    (restore),
    .in_zero       (read_zero),
    .in_abort      (abort_token),
    .abort_carrier (abort_carrier),
    .shadow_odd    (shadow_odd),
    .shadow_even   (shadow_even),
    .line_odd      (line_odd),
    .line_even     (line_even),
    .dec_valid     (dec_valid),
    .dec_carrier   (dec_carrier),
    .dec_index     (dec_index),
    .dec_i         (dec_i),
    .dec_q         (dec_q),
    .dec_abort     (dec_abort),
    .busy          (filter_busy)
  );

  assign in_busy = in_wake | push | abort | fifo_busy;
  assign hb_busy = history_busy | filter_busy;

endmodule
