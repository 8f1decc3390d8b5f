// Output queue and bo_* port
//
// Words wait in the 128x64 register file, and their carriers in a 25-entry table of blocks.
// Reads are issued from registered state only, up to three words ahead of the port, and land
// in a two-entry skid buffer behind the output register. This keeps the late bo_ready to the
// final enables and muxes and still moves one word a cycle.
module iqc_out_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        block_queued,
  input  logic [3:0]  block_carrier,
  output logic        queue_full,
  output logic        bo_valid,
  input  logic        bo_ready,
  output logic        bo_last,
  output logic [3:0]  bo_carrier,
  output logic [63:0] bo_data,
  output logic        busy
);

  localparam int BLOCKS = 25;

  // Blocks held, from word 0 written to word 4 moved
  logic [4:0] blocks_held;
  logic [4:0] blocks_after_queue;
  logic       last_moved;

  assign blocks_after_queue = blocks_held + {4'd0, block_queued};
  assign last_moved         = bo_valid && bo_ready && bo_last;
  assign queue_full         = (blocks_held == 5'(BLOCKS));

  always_ff @(posedge clk) begin
    if (rst) begin
      blocks_held <= 5'd0;
    end else if (last_moved) begin
      blocks_held <= blocks_after_queue - 5'd1;
    end else begin
      blocks_held <= blocks_after_queue;
    end
  end

  // Carrier of each queued block
  logic [3:0] block_table [BLOCKS];
  logic [4:0] table_write;
  logic [4:0] table_read;

  always_ff @(posedge clk) begin
    if (block_queued) begin
      block_table[table_write] <= block_carrier;
    end
  end

  // Register file
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [2:0]  read_word;
  logic        read_issue;
  logic [63:0] read_data;
  logic        in_flight;
  logic        in_flight_last;
  logic [3:0]  in_flight_carrier;
  logic [1:0]  skid_count;
  logic [1:0]  outstanding;

  assign outstanding = {1'b0, bo_valid} + skid_count + {1'b0, in_flight};
  assign read_issue  = (write_pointer != read_pointer) && (outstanding != 2'd3);

  iqc_rf_128x64 u_queue (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer),
    .read_data     (read_data),
    .write_enable  (word_valid),
    .write_address (write_pointer),
    .write_data    (word_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      read_word     <= 3'd0;
      table_write   <= 5'd0;
      table_read    <= 5'd0;
      in_flight     <= 1'b0;
    end else begin
      if (word_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (block_queued) begin
        table_write <= (table_write == 5'(BLOCKS - 1)) ? 5'd0 : table_write + 5'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 7'd1;
        read_word    <= (read_word == 3'd4) ? 3'd0 : read_word + 3'd1;
        if (read_word == 3'd4) begin
          table_read <= (table_read == 5'(BLOCKS - 1)) ? 5'd0 : table_read + 5'd1;
        end
      end
      in_flight <= read_issue;
    end
  end

  logic [3:0] table_carrier;

  always_comb begin
    table_carrier = block_table[0];
    for (int entry = 1; entry < BLOCKS; entry++) begin
      if (table_read == 5'(entry)) begin
        table_carrier = block_table[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      in_flight_last    <= (read_word == 3'd4);
      in_flight_carrier <= table_carrier;
    end
  end

  // Skid buffer and output register
  logic [68:0] arriving;
  logic [68:0] skid [2];
  logic        take;

  assign arriving = {in_flight_last, in_flight_carrier, read_data};
  assign take     = !bo_valid || bo_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      bo_valid   <= 1'b0;
      skid_count <= 2'd0;
    end else if (take) begin
      bo_valid   <= (skid_count != 2'd0) || in_flight;
      skid_count <= (skid_count == 2'd0) ? 2'd0 : skid_count - 2'd1 + {1'b0, in_flight};
    end else begin
      skid_count <= skid_count + {1'b0, in_flight};
    end
  end

  // Only the enables of these registers depend on bo_ready. The skid buffer is never full
  // while a read is in flight, so skid[1] may take the arriving word whenever one entry is used.
  logic [68:0] output_next;
  logic [68:0] skid_head_next;
  logic        skid_head_load;

  assign output_next    = (skid_count != 2'd0) ? skid[0] : arriving;
  assign skid_head_next = (skid_count == 2'd2) ? skid[1] : arriving;
  assign skid_head_load = take || (skid_count == 2'd0);

  always_ff @(posedge clk) begin
    if (take) begin
      {bo_last, bo_carrier, bo_data} <= output_next;
    end
    if (skid_head_load) begin
      skid[0] <= skid_head_next;
    end
    if (skid_count == 2'd1) begin
      skid[1] <= arriving;
    end
  end

  assign busy = (blocks_held != 5'd0);

endmodule
