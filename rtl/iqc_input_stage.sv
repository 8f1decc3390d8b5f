// Input stage: pin registers, burst framing and the enable check on the free-running clock
module iqc_input_stage (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        bi_valid,
  input  logic        bi_first,
  input  logic [3:0]  bi_carrier,
  input  logic [31:0] bi_data,
  input  logic [15:0] cfg_enable,
  output logic        in_wake,
  output logic        push,
  output logic        push_first,
  output logic [3:0]  push_carrier,
  output logic [31:0] push_data,
  output logic        abort,
  output logic [3:0]  abort_carrier
);

  // Pin registers
  logic        pin_valid;
  logic        pin_first;
  logic [3:0]  pin_carrier;
  logic [31:0] pin_data;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= bi_valid;
    end
    pin_first   <= bi_first;
    pin_carrier <= bi_carrier;
    pin_data    <= bi_data;
  end

  assign in_wake = pin_valid;

  // Burst framing
  logic       burst_open;
  logic       burst_accepted;
  logic [3:0] burst_carrier;
  logic [4:0] burst_count;
  logic       starts;
  logic       continues;
  logic       breaks;

  assign starts    = pin_valid & pin_first;
  assign continues = burst_open & pin_valid & ~pin_first & (pin_carrier == burst_carrier);
  assign breaks    = burst_open & ~continues;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      burst_open     <= 1'b0;
      burst_accepted <= 1'b0;
      burst_carrier  <= '0;
      burst_count    <= '0;
    end else if (starts) begin
      burst_open     <= 1'b1;
      burst_accepted <= cfg_enable[pin_carrier];
      burst_carrier  <= pin_carrier;
      burst_count    <= 5'd1;
    end else if (continues) begin
      burst_count <= burst_count + 5'd1;
      if (burst_count == 5'd31) begin
        burst_open <= 1'b0;
      end
    end else if (breaks) begin
      burst_open <= 1'b0;
    end
  end

  // Offer to the burst FIFO
  always_ff @(posedge core_clk) begin
    if (rst) begin
      push          <= 1'b0;
      abort         <= 1'b0;
      push_first    <= 1'b0;
      push_carrier  <= '0;
      abort_carrier <= '0;
    end else begin
      push          <= (starts & cfg_enable[pin_carrier]) | (continues & burst_accepted);
      abort         <= breaks & burst_accepted;
      push_first    <= starts;
      push_carrier  <= pin_carrier;
      abort_carrier <= burst_carrier;
    end
    push_data <= pin_data;
  end

endmodule
