// eCPRI framer
//
// Each message is three beats from one branch: the header with the first block word, then
// words 1 and 2, then words 3 and 4 with the drop byte and pads cut off. While one message is
// sent, the arbiter already holds the next branch in a second slot, so the next message's
// header beat follows the last beat with no gap. The staging FIFOs reach the framer over two
// active-low read buses, one from each half of the strip, which carry only the selected
// FIFO's words. Selection, pops and beat formation all come from registers. The unit ID in
// the header comes from a copy of RU_ID that loads only while the core reset is asserted, so a
// ring write or a ring reset alone never reaches a message until the next core reset.
module iqc_framer (
  input  logic             clk,
  input  logic             rst,
  input  logic [4:0]       ru_id,

  input  logic [7:0]       block_ready,
  output logic [7:0]       claim,
  output logic [7:0]       next_select,
  output logic             load_current,
  output logic             issue,
  output logic             pop_two,
  input  logic [1:0][63:0] first_word_n,
  input  logic [1:0][63:0] second_word_n,
  input  logic [1:0][7:0]  block_sequence_n,
  input  logic [1:0][3:0]  block_carrier_n,

  output logic             beat_valid,
  output logic [127:0]     beat_data,
  output logic             beat_last,
  input  logic             beat_ready
);

  localparam logic [31:0] COMMON_HEADER = 32'h2900_0010;
  localparam logic [7:0]  SEQUENCE_TAIL = 8'h80;

  logic       current_valid;
  logic [2:0] current_index;
  logic [2:0] current_beat;
  logic       next_valid;
  logic [2:0] next_index;
  logic       current_done;
  logic       next_free;
  logic [7:0] request;
  logic [7:0] grant;
  logic [2:0] grant_index;

  assign issue        = current_valid & beat_ready;
  assign current_done = issue & current_beat[2];
  assign load_current = ~current_valid | current_done;
  assign next_free    = ~next_valid | load_current;
  assign pop_two      = ~current_beat[0];

  // A claimed branch keeps block_ready for one more cycle
  assign request = block_ready & ~claim;

  iqc_arbiter u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (request),
    .advance (next_free),
    .grant   (grant)
  );

  always_comb begin
    grant_index = 3'd0;
    for (int b = 0; b < 8; b++) begin
      if (grant[b]) begin
        grant_index = grant_index | 3'(b);
      end
    end
  end

  // Unit ID for the headers
  // ru_id comes from the ring clock. It is static while the core reset is asserted, since
  // software writes RU_ID only then.
  logic [4:0] unit_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_id <= ru_id;
    end
  end

  // Message slots
  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_index <= 3'd0;
      current_beat  <= 3'b001;
      next_valid    <= 1'b0;
      next_index    <= 3'd0;
      next_select   <= 8'd0;
      claim         <= 8'd0;
    end else begin
      if (load_current) begin
        current_valid <= next_valid;
        current_index <= next_index;
        current_beat  <= 3'b001;
      end else if (issue) begin
        current_beat <= {current_beat[1:0], 1'b0};
      end
      if (next_free) begin
        next_valid  <= request != 8'd0;
        next_index  <= grant_index;
        next_select <= grant;
        claim       <= grant;
      end else begin
        claim <= 8'd0;
      end
    end
  end

  // Beat formation
  logic [63:0] first_bus;
  logic [63:0] second_bus;
  logic [7:0]  sequence_bus;
  logic [3:0]  carrier_bus;

  assign first_bus    = ~(first_word_n[0] & first_word_n[1]);
  assign second_bus   = ~(second_word_n[0] & second_word_n[1]);
  assign sequence_bus = ~(block_sequence_n[0] & block_sequence_n[1]);
  assign carrier_bus  = ~(block_carrier_n[0] & block_carrier_n[1]);

  always_comb begin
    if (current_beat[0]) begin
      beat_data = {first_bus, SEQUENCE_TAIL, sequence_bus, 4'd0, carrier_bus, unit_id, current_index, COMMON_HEADER};
    end else if (current_beat[1]) begin
      beat_data = {second_bus, first_bus};
    end else begin
      beat_data = {24'd0, second_bus[39:0], first_bus};
    end
  end

  assign beat_valid = issue;
  assign beat_last  = current_beat[2];

endmodule
