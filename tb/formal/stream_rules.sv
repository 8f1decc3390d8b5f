// Order and spacing of a stream of pairs or decimated samples
module stream_rules #(
  parameter bit ASSUME  = 1'b0,
  parameter bit CARRIER = 1'b0,
  parameter bit SPACING = 1'b1
) (
  input logic       clk,
  input logic       rst,
  input logic       valid,
  input logic [3:0] index,
  input logic [3:0] carrier,
  input logic       abort
);

  // Expected index, carrier of the block, and valid cycles in a row since an index 15
  logic       started = 1'b0;
  logic [3:0] next_index;
  logic [3:0] block_carrier;
  logic [4:0] streak;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst || abort) begin
      next_index <= 4'd0;
    end else if (valid) begin
      next_index <= index + 4'd1;
    end
    if (valid && (index == 4'd0)) begin
      block_carrier <= carrier;
    end
    if (rst || !valid) begin
      streak <= 5'd0;
    end else if (index == 4'd15) begin
      streak <= 5'd1;
    end else if (streak != 5'd0) begin
      streak <= streak + 5'd1;
    end
  end

  // A block of 16 never follows the last sample of the one before on 16 cycles in a row
  logic order_holds;
  logic carrier_holds;
  logic spacing_holds;

  assign order_holds   = !(valid && abort) && (!valid || (index == next_index));
  assign carrier_holds = !valid || (index == 4'd0) || (carrier == block_carrier);
  assign spacing_holds = !(valid && (streak == 5'd16));

  always_comb begin
    if (started && !rst) begin
      if (ASSUME) begin
        assume (order_holds);
        if (CARRIER) begin
          assume (carrier_holds);
        end
        if (SPACING) begin
          assume (spacing_holds);
        end
      end else begin
        assert (order_holds);
        if (CARRIER) begin
          assert (carrier_holds);
        end
        if (SPACING) begin
          assert (spacing_holds);
        end
      end
    end
  end

endmodule
