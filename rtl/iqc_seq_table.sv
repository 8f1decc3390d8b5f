// Sequence counters of one branch, one per carrier
//
// When a block's last word enters the staging FIFO, its carrier and drop count are held.
// The next cycle reads the carrier's counter, and the cycle after that forms the block's
// sequence number (next plus drops) and writes back that number plus one. A staging FIFO of
// eight words holds at most one whole unclaimed block, and the next block of the branch ends
// at least five cycles later, so the read-modify-write needs no forwarding.
module iqc_seq_table (
  input  logic       clk,
  input  logic       rst,
  input  logic       block_end,
  input  logic [3:0] end_carrier,
  input  logic [7:0] end_drops,
  input  logic       claim,
  output logic       block_ready,
  output logic [7:0] block_sequence,
  output logic [3:0] block_carrier
);

  logic [15:0][7:0] next_sequence;
  logic             pending;
  logic             reading;
  logic [3:0]       pending_carrier;
  logic [7:0]       pending_drops;
  logic [7:0]       read_value;
  logic [7:0]       read_step;

  // Block end capture, stable until the next block end
  always_ff @(posedge clk) begin
    if (block_end) begin
      pending_carrier <= end_carrier;
      pending_drops   <= end_drops;
    end
  end

  // Counter read
  always_ff @(posedge clk) begin
    if (pending) begin
      read_value <= next_sequence[pending_carrier];
      read_step  <= pending_drops + 8'd1;
    end
  end

  // Counter update
  always_ff @(posedge clk) begin
    if (rst) begin
      pending       <= 1'b0;
      reading       <= 1'b0;
      next_sequence <= '0;
      block_ready   <= 1'b0;
    end else begin
      pending <= block_end;
      reading <= pending;
      if (reading) begin
        next_sequence[pending_carrier] <= read_value + read_step;
      end
      if (claim) begin
        block_ready <= 1'b0;
      end
      if (reading) begin
        block_ready <= 1'b1;
      end
    end
  end

  // Header fields of the waiting block
  always_ff @(posedge clk) begin
    if (reading) begin
      block_sequence <= read_value + pending_drops;
      block_carrier  <= pending_carrier;
    end
  end

endmodule
