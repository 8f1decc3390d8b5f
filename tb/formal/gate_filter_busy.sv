// Proof that the filter's busy term never changes the branch gate's enable
module gate_filter_busy (
  input logic clk,
  input logic rst,
  input logic in_busy,
  input logic enter,
  input logic history_busy,
  input logic back_busy,
  input logic cfg_wake
);

  // Two gate controllers, with and without the term. Each has its own five filter stages on its
  // own gated clock, and a block writer input register behind them. The other terms are free.
  logic [4:0] stages_with;
  logic [4:0] stages_without;
  logic writer_with;
  logic writer_without;
  logic enable_with;
  logic enable_without;
  logic open_with;
  logic open_without;

  iqc_gate_ctrl u_with (
    .clk         (clk),
    .rst         (rst),
    .in_wake     (1'b0),
    .in_busy     (in_busy),
    .hb_busy     (history_busy | (|stages_with)),
    .bk_busy     (back_busy | writer_with),
    .cfg_wake    (cfg_wake),
    .gate_enable (enable_with),
    .gate_open   (open_with)
  );

  iqc_gate_ctrl u_without (
    .clk         (clk),
    .rst         (rst),
    .in_wake     (1'b0),
    .in_busy     (in_busy),
    .hb_busy     (history_busy),
    .bk_busy     (back_busy | writer_without),
    .cfg_wake    (cfg_wake),
    .gate_enable (enable_without),
    .gate_open   (open_without)
  );

  always_ff @(posedge clk) begin
    if (enable_with) begin
      stages_with <= rst ? 5'd0 : {stages_with[3:0], enter};
      writer_with <= rst ? 1'b0 : stages_with[4];
    end
    if (enable_without) begin
      stages_without <= rst ? 5'd0 : {stages_without[3:0], enter};
      writer_without <= rst ? 1'b0 : stages_without[4];
    end
  end

  // Start from a reset. A pair or an abort enters only with in_busy high, and a restore of the
  // line only while the history control's busy holds its restore.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
    assume (!enter || in_busy || history_busy);
    if (started) begin
      assert (enable_with == enable_without);
      assert (stages_with == stages_without);
    end
  end

endmodule
