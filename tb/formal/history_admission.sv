// Proof of the history control's admission rules, with every input free
module history_admission (
  input logic              clk,
  input logic              rst,
  input logic              start,
  input logic [3:0]        start_carrier,
  input logic              abort,
  input logic [3:0]        abort_carrier,
  input logic [15:0]       enabled_pulse,
  input logic              head_valid,
  input logic [3:0]        head_index,
  input logic [14:0][31:0] line_odd,
  input logic [6:0][31:0]  line_even
);

  logic              read;
  logic              read_swap;
  logic              read_zero;
  logic [3:0]        read_carrier;
  logic [14:0][31:0] shadow_odd;
  logic [6:0][31:0]  shadow_even;
  logic              restore;
  logic              busy;

  iqc_history_ctrl #(
    .TAPS (31)
  ) u_history (
    .clk           (clk),
    .rst           (rst),
    .start         (start),
    .start_carrier (start_carrier),
    .abort         (abort),
    .abort_carrier (abort_carrier),
    .enabled_pulse (enabled_pulse),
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

  history_rules #(
    .ASSUME (1'b0)
  ) u_admission (
    .clk        (clk),
    .rst        (rst),
    .start      (start),
    .head_valid (head_valid),
    .head_index (head_index),
    .read       (read)
  );

endmodule
