// Block packer and drop count
//
// Mantissa pairs are placed at their fixed positions in the 288-bit stream, and each of the
// five words is sent to the output queue in the cycle after its last bit arrives. When word 0
// is due and the queue already holds 25 blocks the whole block is dropped, and the carrier's
// drop count goes up instead. A queued block carries the count in byte 37 and clears it.
module iqc_packer (
  input  logic        clk,
  input  logic        rst,
  input  logic        mantissa_valid,
  input  logic [3:0]  mantissa_index,
  input  logic [8:0]  mantissa_i,
  input  logic [8:0]  mantissa_q,
  input  logic [3:0]  mantissa_carrier,
  input  logic [2:0]  mantissa_exponent,
  input  logic        queue_full,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        block_queued,
  output logic [3:0]  block_carrier,
  output logic        stat_dropped,
  output logic        busy
);

  localparam logic [6:0] DROP_LIMIT = 7'd126;

  // Mantissa stream, first bit at the top
  logic [287:0] stream;
  logic [3:0]   carrier;
  logic [2:0]   exponent;

  always_ff @(posedge clk) begin
    if (mantissa_valid) begin
      for (int pair = 0; pair < 16; pair++) begin
        if (mantissa_index == 4'(pair)) begin
          stream[287 - 18 * pair -: 18] <= {mantissa_i, mantissa_q};
        end
      end
    end
    if (mantissa_valid && (mantissa_index == 4'd0)) begin
      carrier  <= mantissa_carrier;
      exponent <= mantissa_exponent;
    end
  end

  // Word schedule: words end after pairs 3, 6, 10, 13 and 15
  logic       emit_valid;
  logic [2:0] emit_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= mantissa_valid && ((mantissa_index == 4'd3) || (mantissa_index == 4'd6)
                 || (mantissa_index == 4'd10) || (mantissa_index == 4'd13) || (mantissa_index == 4'd15));
    end
  end

  always_ff @(posedge clk) begin
    case (mantissa_index)
      4'd3:    emit_word <= 3'd0;
      4'd6:    emit_word <= 3'd1;
      4'd10:   emit_word <= 3'd2;
      4'd13:   emit_word <= 3'd3;
      default: emit_word <= 3'd4;
    endcase
  end

  // Drop decision
  logic [6:0] drop_count [16];
  logic [6:0] drop_byte;
  logic [6:0] count_held;
  logic [6:0] count_raised;
  logic       dropping;
  logic       decide;

  assign decide = emit_valid && (emit_word == 3'd0);

  // The carrier is set at pair 0 and only its own decision changes its count, so the count
  // and its successor are read a few cycles ahead to keep the decision shallow.
  always_ff @(posedge clk) begin
    count_held   <= drop_count[carrier];
    count_raised <= (drop_count[carrier] == DROP_LIMIT) ? DROP_LIMIT : drop_count[carrier] + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dropping     <= 1'b0;
      stat_dropped <= 1'b0;
      for (int index = 0; index < 16; index++) begin
        drop_count[index] <= 7'd0;
      end
    end else begin
      stat_dropped <= decide && queue_full;
      if (decide) begin
        dropping            <= queue_full;
        drop_count[carrier] <= queue_full ? count_raised : 7'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      drop_byte <= count_held;
    end
  end

  // Block image, byte 8w+t in bits 8t+7:8t of word w
  logic [319:0] image;

  always_comb begin
    image[7:0] = {5'd0, exponent};
    for (int index = 1; index < 37; index++) begin
      image[8 * index +: 8] = stream[287 - 8 * (index - 1) -: 8];
    end
    image[303:296] = {1'b0, drop_byte};
    image[319:304] = 16'd0;
  end

  assign word_valid    = emit_valid && (decide ? !queue_full : !dropping);
  always_comb begin
    case (emit_word)
      3'd0:    word_data = image[63:0];
      3'd1:    word_data = image[127:64];
      3'd2:    word_data = image[191:128];
      3'd3:    word_data = image[255:192];
      default: word_data = image[319:256];
    endcase
  end

  assign block_queued  = decide && !queue_full;
  assign block_carrier = carrier;

  assign busy = emit_valid || stat_dropped;

endmodule
