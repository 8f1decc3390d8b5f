// Staging FIFO of one branch
//
// Eight 64-bit words in flip-flops, written from bo_* at one word a cycle and read at the
// head and the word after it. bo_ready is registered, so it is raised only when a free
// word remains after this cycle's push and pop. The framer selects a branch for a whole
// message. The FIFOs of one half of the strip pass one read bus from the end of the row
// towards the framer, and the selected FIFO ORs its head words into it. The bus is active
// low, which is the polarity that the multiplexer gives from the flip-flops' inverted outputs.
module iqc_stage_fifo (
  input  logic        clk,
  input  logic        rst,

  input  logic        bo_valid,
  output logic        bo_ready,
  input  logic        bo_last,
  input  logic [3:0]  bo_carrier,
  input  logic [63:0] bo_data,

  output logic        block_ready,
  input  logic        claim,
  input  logic        load_current,
  input  logic        next_select,
  input  logic        issue,
  input  logic        pop_two,
  input  logic [63:0] read_first_in_n,
  input  logic [63:0] read_second_in_n,
  input  logic [7:0]  read_sequence_in_n,
  input  logic [3:0]  read_carrier_in_n,
  output logic [63:0] read_first_out_n,
  output logic [63:0] read_second_out_n,
  output logic [7:0]  read_sequence_out_n,
  output logic [3:0]  read_carrier_out_n,
  output logic        busy
);

  logic [7:0][63:0] entry;
  logic [7:0]       write_pointer;
  logic [7:0]       read_pointer;
  logic [7:0]       read_pointer_next;
  logic [3:0]       count;
  logic [3:0]       count_next;
  logic             selected;
  logic             selected_next;
  logic             push;
  logic             pop;
  logic [3:0]       pop_words;
  logic [7:0]       first_select;
  logic [7:0]       second_select;
  logic [63:0]      first_word;
  logic [63:0]      second_word;
  logic [7:0]       table_sequence;
  logic [3:0]       table_carrier;

  assign push = bo_valid & bo_ready;
  assign pop  = issue & selected;

  always_comb begin
    pop_words = 4'd0;
    if (pop) begin
      pop_words = pop_two ? 4'd2 : 4'd1;
    end
  end

  assign count_next = count + {3'd0, push} - pop_words;

  always_comb begin
    read_pointer_next = read_pointer;
    if (pop && pop_two) begin
      read_pointer_next = {read_pointer[5:0], read_pointer[7:6]};
    end else if (pop) begin
      read_pointer_next = {read_pointer[6:0], read_pointer[7]};
    end
  end

  assign selected_next = load_current ? next_select : selected;

  // The clock is needed while a word waits, or when the framer moves its selection to or from
  // this FIFO. The framer asks for a new selection on every idle cycle, so that request alone
  // does not count.
  assign busy = (|count) | (load_current & (next_select ^ selected));

  // Storage
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (push && write_pointer[i]) begin
        entry[i] <= bo_data;
      end
    end
  end

  // Pointers and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 8'b0000_0001;
      read_pointer  <= 8'b0000_0001;
      count         <= 4'd0;
      bo_ready      <= 1'b0;
      selected      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[6:0], write_pointer[7]};
      end
      read_pointer <= read_pointer_next;
      count        <= count_next;
      bo_ready     <= ~count_next[3];
      selected     <= selected_next;
    end
  end

  // Head selects
  // The selects are registered from the next read pointer and the next selection, so the AND
  // of the two stays off the path from the select registers through the read bus. The second
  // select is the first one rotated by a word, kept in flip-flops of its own so that each bit
  // drives a single 64-bit multiplexer.
  always_ff @(posedge clk) begin
    if (rst) begin
      first_select  <= 8'd0;
      second_select <= 8'd0;
    end else begin
      first_select  <= read_pointer_next & {8{selected_next}};
      second_select <= {read_pointer_next[6:0], read_pointer_next[7]} & {8{selected_next}};
    end
  end

  // Head words
  always_comb begin
    first_word  = '0;
    second_word = '0;
    for (int i = 0; i < 8; i++) begin
      first_word  = first_word | (entry[i] & {64{first_select[i]}});
      second_word = second_word | (entry[i] & {64{second_select[i]}});
    end
  end

  // Sequence number of the waiting block
  iqc_seq_table u_seq_table (
    .clk            (clk),
    .rst            (rst),
    .block_end      (push & bo_last),
    .end_carrier    (bo_carrier),
    .end_drops      (bo_data[47:40]),
    .claim          (claim),
    .block_ready    (block_ready),
    .block_sequence (table_sequence),
    .block_carrier  (table_carrier)
  );

  // Read bus, active low
  assign read_first_out_n    = read_first_in_n & ~first_word;
  assign read_second_out_n   = read_second_in_n & ~second_word;
  assign read_sequence_out_n = read_sequence_in_n & ~(table_sequence & {8{selected}});
  assign read_carrier_out_n  = read_carrier_in_n & ~(table_carrier & {4{selected}});

endmodule
