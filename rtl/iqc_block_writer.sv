// Block writer, exponent unit and block buffer
//
// Decimated samples are paired into words of the block buffer at {carrier, ping-pong bit, word}
// while the magnitudes of the open block are ORed, which gives the same bit length as their
// maximum. A finished block is read back and issued to the quantizer one sample a cycle on 16
// consecutive cycles. Its first word is fetched while the block is still open, so the issue can
// start in the second cycle after the last sample. Writes always win the single port, and since
// they come at most every other cycle the reads of words 1 to 7 keep ahead of the issue.
module iqc_block_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        dec_valid,
  input  logic [3:0]  dec_carrier,
  input  logic [3:0]  dec_index,
  input  logic [15:0] dec_i,
  input  logic [15:0] dec_q,
  input  logic        dec_abort,
  output logic        sample_valid,
  output logic [3:0]  sample_index,
  output logic [31:0] sample_data,
  output logic [3:0]  sample_carrier,
  output logic [2:0]  sample_exponent,
  output logic        busy
);

  localparam logic [1:0] FIRST_EMPTY = 2'd0;
  localparam logic [1:0] FIRST_WAIT  = 2'd1;
  localparam logic [1:0] FIRST_FULL  = 2'd2;

  // Input register
  logic        in_valid;
  logic        in_abort;
  logic [3:0]  in_carrier;
  logic [3:0]  in_index;
  logic [15:0] in_i;
  logic [15:0] in_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_abort <= 1'b0;
    end else begin
      in_valid <= dec_valid;
      in_abort <= dec_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid || dec_abort) begin
      in_carrier <= dec_carrier;
      in_index   <= dec_index;
      in_i       <= dec_i;
      in_q       <= dec_q;
    end
  end

  // Open block
  logic        open;
  logic [3:0]  open_carrier;
  logic        open_pingpong;
  logic        word0_written;
  logic [15:0] pingpong;
  logic [14:0] magnitude_or;
  logic [31:0] even_sample;

  logic block_start;
  logic block_member;
  logic write_now;
  logic complete;
  logic abort_open;

  assign block_start  = in_valid && (in_index == 4'd0);
  assign block_member = in_valid && open && (in_carrier == open_carrier) && (in_index != 4'd0);
  assign write_now    = block_member && in_index[0];
  assign complete     = block_member && (in_index == 4'd15);
  assign abort_open   = in_abort && open && (in_carrier == open_carrier);

  always_ff @(posedge clk) begin
    if (rst) begin
      open          <= 1'b0;
      word0_written <= 1'b0;
      pingpong      <= '0;
    end else begin
      if (block_start) begin
        open          <= 1'b1;
        word0_written <= 1'b0;
      end else if (complete || abort_open) begin
        open <= 1'b0;
      end
      if (write_now && (in_index[3:1] == 3'd0)) begin
        word0_written <= 1'b1;
      end
      if (complete) begin
        pingpong[open_carrier] <= ~open_pingpong;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      open_carrier  <= in_carrier;
      open_pingpong <= pingpong[in_carrier];
    end
  end

  // Exponent
  logic [14:0] magnitude_new;
  logic [14:0] magnitude_all;
  logic [2:0]  exponent_new;

  assign magnitude_new = (in_i[15] ? ~in_i[14:0] : in_i[14:0]) | (in_q[15] ? ~in_q[14:0] : in_q[14:0]);
  assign magnitude_all = magnitude_or | magnitude_new;

  always_comb begin
    exponent_new = 3'd0;
    for (int bit_index = 8; bit_index < 15; bit_index++) begin
      if (magnitude_all[bit_index]) begin
        exponent_new = 3'(bit_index - 7);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      magnitude_or <= magnitude_new;
    end else if (block_member) begin
      magnitude_or <= magnitude_all;
    end
    if (in_valid && !in_index[0]) begin
      even_sample <= {in_i, in_q};
    end
  end

  // Finished blocks
  logic        pending;
  logic [3:0]  pending_carrier;
  logic        pending_pingpong;
  logic [2:0]  pending_exponent;

  logic        issue_active;
  logic [3:0]  issue_index;
  logic [3:0]  active_carrier;
  logic [2:0]  active_exponent;

  logic [1:0]  first_state;
  logic        first_open;
  logic [63:0] first_word;

  logic        fetch_active;
  logic [2:0]  fetch_word;
  logic [3:0]  fetch_carrier;
  logic        fetch_pingpong;

  logic        issue_free;
  logic        first_ready;
  logic        start_now;
  logic        start_pending;
  logic        start;

  assign issue_free    = !issue_active || (issue_index == 4'd15);
  assign first_ready   = (first_state != FIRST_EMPTY);
  assign start_now     = complete && first_ready && first_open && issue_free;
  assign start_pending = pending && first_ready && !first_open && issue_free;
  assign start         = start_now || start_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (complete && !start_now) begin
      pending <= 1'b1;
    end else if (start_pending) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete && !start_now) begin
      pending_carrier  <= open_carrier;
      pending_pingpong <= open_pingpong;
      pending_exponent <= exponent_new;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active <= 1'b0;
      issue_index  <= 4'd0;
    end else if (start) begin
      issue_active <= 1'b1;
      issue_index  <= 4'd0;
    end else if (issue_active) begin
      issue_active <= (issue_index != 4'd15);
      issue_index  <= issue_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      active_carrier  <= open_carrier;
      active_exponent <= exponent_new;
    end else if (start_pending) begin
      active_carrier  <= pending_carrier;
      active_exponent <= pending_exponent;
    end
  end

  // Port arbitration
  logic        fifo_landing;
  logic [1:0]  fifo_count;
  logic        read_pending_first;
  logic        read_fetch;
  logic        read_open_first;
  logic        buffer_enable;
  logic [7:0]  buffer_address;
  logic [63:0] buffer_read_data;

  always_comb begin
    read_pending_first = 1'b0;
    read_fetch         = 1'b0;
    read_open_first    = 1'b0;
    if (!write_now) begin
      if (pending && (first_state == FIRST_EMPTY)) begin
        read_pending_first = 1'b1;
      end else if (fetch_active && ((fifo_count + {1'b0, fifo_landing}) < 2'd3)) begin
        read_fetch = 1'b1;
      end else if (open && word0_written && (first_state == FIRST_EMPTY) && !pending && !abort_open && !block_start) begin
        read_open_first = 1'b1;
      end
    end
  end

  always_comb begin
    buffer_address = {open_carrier, open_pingpong, in_index[3:1]};
    if (read_pending_first) begin
      buffer_address = {pending_carrier, pending_pingpong, 3'd0};
    end else if (read_fetch) begin
      buffer_address = {fetch_carrier, fetch_pingpong, fetch_word};
    end else if (read_open_first) begin
      buffer_address = {open_carrier, open_pingpong, 3'd0};
    end
  end

  assign buffer_enable = write_now || read_pending_first || read_fetch || read_open_first;

  iqc_sram_256x64 u_buffer (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (write_now),
    .address    (buffer_address),
    .write_data ({in_i, in_q, even_sample}),
    .read_data  (buffer_read_data)
  );

  // First word of a block
  logic first_release;
  logic first_cancel;

  assign first_release = issue_active && (issue_index == 4'd1);
  assign first_cancel  = first_open && (abort_open || block_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      first_state <= FIRST_EMPTY;
      first_open  <= 1'b0;
    end else begin
      if (read_pending_first || read_open_first) begin
        first_state <= FIRST_WAIT;
        first_open  <= read_open_first;
      end else if (first_release || first_cancel) begin
        first_state <= FIRST_EMPTY;
      end else if (first_state == FIRST_WAIT) begin
        first_state <= FIRST_FULL;
      end
      if (complete) begin
        first_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_state == FIRST_WAIT) begin
      first_word <= buffer_read_data;
    end
  end

  // Words 1 to 7, fetched from the cycle after the block is complete
  logic [63:0] fifo_word [3];
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic        fifo_pop;

  assign fifo_pop = issue_active && issue_index[0] && (issue_index != 4'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
      fetch_word   <= 3'd1;
      fifo_landing <= 1'b0;
      fifo_head    <= 2'd0;
      fifo_tail    <= 2'd0;
      fifo_count   <= 2'd0;
    end else begin
      if (complete) begin
        fetch_active <= 1'b1;
        fetch_word   <= 3'd1;
      end else if (read_fetch) begin
        fetch_active <= (fetch_word != 3'd7);
        fetch_word   <= fetch_word + 3'd1;
      end
      fifo_landing <= read_fetch;
      if (fifo_landing) begin
        fifo_tail <= (fifo_tail == 2'd2) ? 2'd0 : fifo_tail + 2'd1;
      end
      if (fifo_pop) begin
        fifo_head <= (fifo_head == 2'd2) ? 2'd0 : fifo_head + 2'd1;
      end
      fifo_count <= fifo_count + {1'b0, fifo_landing} - {1'b0, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      fetch_carrier  <= open_carrier;
      fetch_pingpong <= open_pingpong;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_landing) begin
      fifo_word[fifo_tail] <= buffer_read_data;
    end
  end

  // Sample issue
  logic [63:0] fifo_head_word;
  logic [63:0] issue_word;

  always_comb begin
    case (fifo_head)
      2'd1:    fifo_head_word = fifo_word[1];
      2'd2:    fifo_head_word = fifo_word[2];
      default: fifo_head_word = fifo_word[0];
    endcase
  end

  assign issue_word      = (issue_index[3:1] == 3'd0) ? first_word : fifo_head_word;
  assign sample_valid    = issue_active;
  assign sample_index    = issue_index;
  assign sample_data     = issue_index[0] ? issue_word[63:32] : issue_word[31:0];
  assign sample_carrier  = active_carrier;
  assign sample_exponent = active_exponent;

  assign busy = in_valid || in_abort || pending || issue_active || fetch_active || fifo_landing
             || (first_state == FIRST_WAIT);

endmodule
