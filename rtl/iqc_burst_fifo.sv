// Burst FIFO: 32 samples in flip-flops, written one sample a cycle and read a pair at a time
module iqc_burst_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic        push_first,
  input  logic [31:0] push_data,
  input  logic        abort,
  input  logic        read,
  output logic        head_valid,
  output logic [63:0] head_pair,
  output logic [3:0]  head_index,
  output logic        abort_token,
  output logic        busy
);

  // Sixteen pair slots. The write pointer counts samples and the read pointer
  // counts pairs, each with one wrap bit. Every burst starts on an even sample.
  logic [31:0] even_slot [16];
  logic [31:0] odd_slot [16];
  logic [5:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [4:0]  burst_start;
  logic        burst_reached;
  logic [3:0]  pair_index;
  logic [5:0]  rewind_pointer;
  logic [5:0]  write_position;

  // A malformed burst removes its unread samples. When the filter has already
  // started on the burst, everything unread belongs to it, so the write pointer
  // falls back to the read pointer and the pair index restarts.
  assign rewind_pointer = burst_reached ? {read_pointer, 1'b0} : {burst_start, 1'b0};
  assign write_position = abort ? rewind_pointer : write_pointer;

  assign head_valid  = (write_pointer[5:1] != read_pointer) & ~abort;
  assign head_pair   = {even_slot[read_pointer[3:0]], odd_slot[read_pointer[3:0]]};
  assign head_index  = pair_index;
  assign abort_token = abort & burst_reached;
  assign busy        = write_pointer != {read_pointer, 1'b0};

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      burst_start   <= '0;
      burst_reached <= 1'b0;
      pair_index    <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_position + 6'd1;
      end else if (abort) begin
        write_pointer <= rewind_pointer;
      end

      if (push & push_first) begin
        burst_start   <= write_position[5:1];
        burst_reached <= 1'b0;
      end else if (read & (read_pointer == burst_start)) begin
        burst_reached <= 1'b1;
      end

      if (read) begin
        read_pointer <= read_pointer + 5'd1;
        pair_index   <= pair_index + 4'd1;
      end else if (abort_token) begin
        pair_index <= '0;
      end
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      if (write_position[0]) begin
        odd_slot[write_position[4:1]] <= push_data;
      end else begin
        even_slot[write_position[4:1]] <= push_data;
      end
    end
  end

endmodule
