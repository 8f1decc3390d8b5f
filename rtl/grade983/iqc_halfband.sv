// Halfband decimator: symmetric polyphase filter taking one input pair a cycle
//
// Each pair (x[2m], x[2m+1]) shifts into the live line and gives output y[m]. The odd
// samples of the line feed the symmetric pre-adds, and only the even samples that will
// still reach the centre tap are kept. On the first pair of a swapped-in burst the line
// is taken from the shadow (or as zero) instead of the live line, by selects that are decoded
// when the pair is registered and kept once per word. A restore shifts the shadow back in like a
// pair whose data is the shadow's slot 0, and gives no output.
module iqc_halfband #(
  parameter int TAPS = 31,
  localparam int WORDS = (TAPS - 1) / 2,
  localparam int EVENS = (TAPS - 3) / 4,
  localparam int PAIRS = EVENS + 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   in_valid,
  input  logic [63:0]            in_pair,
  input  logic [3:0]             in_index,
  input  logic [3:0]             in_carrier,
  input  logic                   in_swap,
  input  logic                   in_restore,
  input  logic                   in_zero,
  input  logic                   in_abort,
  input  logic [3:0]             abort_carrier,
  input  logic [WORDS-1:0][31:0] shadow_odd,
  input  logic [EVENS-1:0][31:0] shadow_even,
  output logic [WORDS-1:0][31:0] line_odd,
  output logic [EVENS-1:0][31:0] line_even,
  output logic                   dec_valid,
  output logic [3:0]             dec_carrier,
  output logic [3:0]             dec_index,
  output logic [15:0]            dec_i,
  output logic [15:0]            dec_q,
  output logic                   dec_abort,
  output logic                   busy
);

  // Input pair
  logic        pair_valid;
  logic        pair_abort;
  logic [63:0] pair_data;
  logic [3:0]  pair_index;
  logic [3:0]  pair_carrier;
  logic        line_shift;
  logic        line_restore;

  // Line source of each word: the live line, the shadow, or zero when neither is selected
  logic [WORDS-1:0] odd_from_line;
  logic [WORDS-1:0] odd_from_shadow;
  logic [EVENS-1:0] even_from_line;
  logic [EVENS-1:0] even_from_shadow;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid   <= 1'b0;
      pair_abort   <= 1'b0;
      pair_carrier <= '0;
      line_shift   <= 1'b0;
      line_restore <= 1'b0;
    end else begin
      pair_valid   <= in_valid;
      pair_abort   <= in_abort;
      line_shift   <= in_valid | in_restore;
      line_restore <= in_restore;
      if (in_abort) begin
        pair_carrier <= abort_carrier;
      end else if (in_valid & (in_index == 4'd0)) begin
        pair_carrier <= in_carrier;
      end
    end
    if (in_valid) begin
      pair_data        <= in_pair;
      pair_index       <= in_index;
      odd_from_line    <= {WORDS{!in_swap}};
      odd_from_shadow  <= {WORDS{in_swap && !in_zero}};
      even_from_line   <= {EVENS{!in_swap}};
      even_from_shadow <= {EVENS{in_swap && !in_zero}};
    end else if (in_restore) begin
      odd_from_line    <= '0;
      odd_from_shadow  <= '1;
      even_from_line   <= '0;
      even_from_shadow <= '1;
    end
  end

  // Line source and shift
  logic [WORDS-1:0][31:0] source_odd;
  logic [EVENS-1:0][31:0] source_even;

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      source_odd[w] = ({32{odd_from_line[w]}} & line_odd[w]) | ({32{odd_from_shadow[w]}} & shadow_odd[w]);
    end
    for (int e = 0; e < EVENS; e++) begin
      source_even[e] = ({32{even_from_line[e]}} & line_even[e]) | ({32{even_from_shadow[e]}} & shadow_even[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (line_shift) begin
      for (int w = 0; w < WORDS - 1; w++) begin
        line_odd[w] <= source_odd[w + 1];
      end
      line_odd[WORDS-1] <= line_restore ? shadow_odd[0] : pair_data[31:0];
      for (int e = 0; e < EVENS - 1; e++) begin
        line_even[e] <= source_even[e + 1];
      end
      line_even[EVENS-1] <= line_restore ? shadow_even[0] : pair_data[63:32];
    end
  end

  // Odd taps, newest first: tap 0 is x[2m+1], tap WORDS is x[2m+2-TAPS]
  logic [WORDS:0][31:0] tap;

  always_comb begin
    tap[0] = pair_data[31:0];
    for (int t = 1; t <= WORDS; t++) begin
      tap[t] = source_odd[WORDS - t];
    end
  end

  // Symmetric pre-add, and the centre tap with the rounding half folded in
  logic signed [16:0] sum_i [PAIRS];
  logic signed [16:0] sum_q [PAIRS];
  logic signed [16:0] centre_i;
  logic signed [16:0] centre_q;
  logic               sum_valid;
  logic               sum_abort;
  logic [3:0]         sum_index;
  logic [3:0]         sum_carrier;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid   <= 1'b0;
      sum_abort   <= 1'b0;
    end else begin
      sum_valid <= pair_valid;
      sum_abort <= pair_abort;
    end
    sum_index   <= pair_index;
    sum_carrier <= pair_carrier;
    for (int j = 0; j < PAIRS; j++) begin
      sum_i[j] <= 17'(signed'(tap[j][31:16])) + 17'(signed'(tap[WORDS - j][31:16]));
      sum_q[j] <= 17'(signed'(tap[j][15:0])) + 17'(signed'(tap[WORDS - j][15:0]));
    end
    centre_i <= 17'(signed'(source_even[0][31:16])) + 17'sd1;
    centre_q <= 17'(signed'(source_even[0][15:0])) + 17'sd1;
  end

  // Constant products
  logic signed [31:0] product_i [PAIRS];
  logic signed [31:0] product_q [PAIRS];
  logic signed [31:0] centre_term_i;
  logic signed [31:0] centre_term_q;
  logic               product_valid;
  logic               product_abort;
  logic [3:0]         product_index;
  logic [3:0]         product_carrier;

  for (genvar j = 0; j < PAIRS; j++) begin : g_tap
    localparam int COEFF = iqc_halfband_pkg::odd_coeff(TAPS, j);

    always_ff @(posedge clk) begin
      product_i[j] <= 32'(sum_i[j]) * 32'(COEFF);
      product_q[j] <= 32'(sum_q[j]) * 32'(COEFF);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_abort <= 1'b0;
    end else begin
      product_valid <= sum_valid;
      product_abort <= sum_abort;
    end
    product_index   <= sum_index;
    product_carrier <= sum_carrier;
    centre_term_i   <= 32'(centre_i) <<< 14;
    centre_term_q   <= 32'(centre_q) <<< 14;
  end

  // Three partial sums over the centre term and the products, every third operand each
  logic signed [31:0] operand_i [PAIRS+1];
  logic signed [31:0] operand_q [PAIRS+1];
  logic signed [31:0] group_i [3];
  logic signed [31:0] group_q [3];
  logic signed [31:0] partial_i [3];
  logic signed [31:0] partial_q [3];
  logic               partial_valid;
  logic               partial_abort;
  logic [3:0]         partial_index;
  logic [3:0]         partial_carrier;

  always_comb begin
    operand_i[0] = centre_term_i;
    operand_q[0] = centre_term_q;
    for (int j = 0; j < PAIRS; j++) begin
      operand_i[j + 1] = product_i[j];
      operand_q[j + 1] = product_q[j];
    end
    for (int g = 0; g < 3; g++) begin
      group_i[g] = '0;
      group_q[g] = '0;
    end
    for (int n = 0; n <= PAIRS; n++) begin
      group_i[n % 3] = group_i[n % 3] + operand_i[n];
      group_q[n % 3] = group_q[n % 3] + operand_q[n];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      partial_abort <= 1'b0;
    end else begin
      partial_valid <= product_valid;
      partial_abort <= product_abort;
    end
    partial_index   <= product_index;
    partial_carrier <= product_carrier;
    partial_i       <= group_i;
    partial_q       <= group_q;
  end

  // Final sum, shift and saturation
  logic signed [31:0] total_i;
  logic signed [31:0] total_q;
  logic [15:0]        rounded_i;
  logic [15:0]        rounded_q;

  assign total_i = partial_i[0] + partial_i[1] + partial_i[2];
  assign total_q = partial_q[0] + partial_q[1] + partial_q[2];

  always_comb begin
    if (total_i[31] != total_i[30]) begin
      rounded_i = total_i[31] ? 16'h8000 : 16'h7FFF;
    end else begin
      rounded_i = total_i[30:15];
    end
    if (total_q[31] != total_q[30]) begin
      rounded_q = total_q[31] ? 16'h8000 : 16'h7FFF;
    end else begin
      rounded_q = total_q[30:15];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid   <= 1'b0;
      dec_abort   <= 1'b0;
      dec_carrier <= '0;
      dec_index   <= '0;
    end else begin
      dec_valid <= partial_valid;
      dec_abort <= partial_abort;
      if (partial_valid | partial_abort) begin
        dec_carrier <= partial_carrier;
        dec_index   <= partial_index;
      end
    end
    if (partial_valid) begin
      dec_i <= rounded_i;
      dec_q <= rounded_q;
    end
  end

  assign busy = pair_valid | pair_abort | line_restore | sum_valid | sum_abort | product_valid | product_abort |
                partial_valid | partial_abort | dec_valid | dec_abort;

endmodule
