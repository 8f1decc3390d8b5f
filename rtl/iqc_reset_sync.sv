// Reset synchronizer: active-low asynchronous input, active-high synchronous output
module iqc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  // Plain flip-flops on both edges, because the kit's scan flops have no asynchronous
  // reset. Reset therefore asserts and releases two clock edges after the pin moves.
  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_async;
    rst    <= stage1;
  end

endmodule
