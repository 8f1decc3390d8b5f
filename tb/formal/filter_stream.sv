// Proof that the halfband filter passes the pair stream's order and spacing on to its outputs
module filter_stream (
  input logic                   clk,
  input logic                   rst,
  input logic                   in_valid,
  input logic [63:0]            in_pair,
  input logic [14:0][31:0]      shadow_odd,
  input logic [6:0][31:0]       shadow_even,
  input logic [3:0]             in_index,
  input logic [3:0]             in_carrier,
  input logic                   in_swap,
  input logic                   in_restore,
  input logic                   in_zero,
  input logic                   in_abort,
  input logic [3:0]             abort_carrier
);

  logic [14:0][31:0] line_odd;
  logic [6:0][31:0]  line_even;
  logic              dec_valid;
  logic [3:0]        dec_carrier;
  logic [3:0]        dec_index;
  logic [15:0]       dec_i;
  logic [15:0]       dec_q;
  logic              dec_abort;
  logic              busy;

  // Read at TAPS 31, the branch's default
  iqc_halfband u_filter (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (in_valid),
    .in_pair       (in_pair),
    .in_index      (in_index),
    .in_carrier    (in_carrier),
    .in_swap       (in_swap),
    .in_restore    (in_restore),
    .in_zero       (in_zero),
    .in_abort      (in_abort),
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
    .busy          (busy)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Pairs as the FIFO's proof gives them
  stream_rules #(
    .ASSUME  (1'b1),
    .CARRIER (1'b0)
  ) u_pairs (
    .clk     (clk),
    .rst     (rst),
    .valid   (in_valid),
    .index   (in_index),
    .carrier (in_carrier),
    .abort   (in_abort)
  );

  stream_rules #(
    .ASSUME  (1'b0),
    .CARRIER (1'b1)
  ) u_samples (
    .clk     (clk),
    .rst     (rst),
    .valid   (dec_valid),
    .index   (dec_index),
    .carrier (dec_carrier),
    .abort   (dec_abort)
  );

endmodule
