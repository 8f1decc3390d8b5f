// Round-robin arbiter over the eight branches
module iqc_arbiter (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] request,
  input  logic       advance,
  output logic [7:0] grant
);

  // Branches after the last grant
  logic [7:0] after_last;
  logic [7:0] masked;
  logic [7:0] masked_first;
  logic [7:0] request_first;

  assign masked        = request & after_last;
  assign masked_first  = masked & (~masked + 8'd1);
  assign request_first = request & (~request + 8'd1);
  assign grant         = (masked != 8'd0) ? masked_first : request_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= 8'hFF;
    end else if (advance && request != 8'd0) begin
      after_last <= ~(grant | (grant - 8'd1));
    end
  end

endmodule
