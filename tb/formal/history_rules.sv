// Admission of pairs into the halfband filter, as the history control grants it
module history_rules #(
  parameter bit ASSUME = 1'b0
) (
  input logic       clk,
  input logic       rst,
  input logic       start,
  input logic       head_valid,
  input logic [3:0] head_index,
  input logic       read
);

  // Cycles since the last burst start, saturating
  logic [5:0] since_start;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst) begin
      since_start <= 6'd63;
    end else if (start) begin
      since_start <= 6'd0;
    end else if (since_start != 6'd63) begin
      since_start <= since_start + 6'd1;
    end
  end

  // A pair waits only for the history of a burst that started at most 30 cycles ago
  logic rules_hold;

  assign rules_hold = (!read || head_valid)
                   && (!head_valid || (head_index == 4'd0) || read)
                   && (!head_valid || (head_index != 4'd0) || read || (since_start < 6'd30));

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
