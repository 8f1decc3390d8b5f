// Samples and aborts that the input stage offers to the burst FIFO
module push_rules #(
  parameter bit ASSUME = 1'b0
) (
  input logic clk,
  input logic rst,
  input logic push,
  input logic push_first,
  input logic abort
);

  // Samples of the open accepted burst, 1 to 31 while it can still go on
  logic [5:0] count;
  logic       started = 1'b0;
  logic       open;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst) begin
      count <= 6'd0;
    end else if (push && push_first) begin
      count <= 6'd1;
    end else if (abort) begin
      count <= 6'd0;
    end else if (push) begin
      count <= count + 6'd1;
    end else begin
      count <= 6'd0;
    end
  end

  assign open = (count != 6'd0) && (count < 6'd32);

  // An open burst goes on in the next cycle or is aborted, only an open burst is aborted, and an
  // abort comes alone or with the first sample of the next burst
  logic rules_hold;

  assign rules_hold = (!push || push_first || open)
                   && (!open || (push && !push_first) || abort)
                   && (!abort || (open && (!push || push_first)));

  always_comb begin
    if (started && !rst) begin
      if (ASSUME) begin
        assume (rules_hold);
      end else begin
        assert (rules_hold);
      end
    end
  end

endmodule
