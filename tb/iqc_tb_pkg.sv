// Reference model, random source and scoreboard shared by the testbenches
package iqc_tb_pkg;

  import iqc_halfband_pkg::*;

  // Must equal the default TAPS of iqc_branch
  localparam int TAPS = 31;

  localparam int HISTORY = TAPS - 1;
  localparam int BURST = 32;
  localparam int BLOCK = 16;
  localparam int CARRIERS = 16;
  localparam int BLOCK_BYTES = 37;
  localparam int MESSAGE_BYTES = 45;
  localparam int DROP_LIMIT = 126;
  localparam int PAYLOAD_BITS = 296;

  // Ring registers
  localparam logic [9:0] REG_NODE_ID = 10'h000;
  localparam logic [9:0] REG_CARRIER_ENABLE = 10'h001;
  localparam logic [9:0] REG_STATUS_MALFORMED = 10'h002;
  localparam logic [9:0] REG_STATUS_DROPPED = 10'h003;
  localparam logic [9:0] REG_CONFIG_BUSY = 10'h004;
  localparam logic [9:0] REG_SCRATCH = 10'h00F;
  localparam logic [9:0] REG_PROFILE = 10'h010;
  localparam logic [15:0] BRANCH_NODE_ID = 16'h4942;
  localparam logic [15:0] TOP_NODE_ID = 16'h4951;

  // One cycle on a branch input
  typedef struct packed {
    logic        valid;
    logic        first;
    logic [3:0]  carrier;
    logic [31:0] data;
  } sample_t;

  localparam sample_t IDLE_SAMPLE = '{valid: 1'b0, first: 1'b0, carrier: 4'd0, data: 32'd0};

  // A block is 40 bytes (37 block bytes, drop count, two pads), byte i in bits 8i+7:8i
  typedef logic [319:0] block_t;

  typedef struct packed {
    block_t  block;
    int      serial;
    longint  last_edge;
  } expected_t;

  // Ring flit fields
  function automatic logic [31:0] make_flit(input logic write, input int hop, input logic [9:0] address,
                                            input logic [15:0] data);
    return {write, 1'b0, 4'(hop), address, data};
  endfunction

  function automatic int flit_hop(input logic [31:0] flit);
    return int'(flit[29:26]);
  endfunction

  // Halfband tap h[k]
  function automatic int tap(input int k);
    int middle;
    middle = (TAPS - 1) / 2;
    if (k == middle) begin
      return COEFF_CENTRE;
    end
    if (((k - middle) % 2) == 0) begin
      return 0;
    end
    if (k < middle) begin
      return odd_coeff(TAPS, k / 2);
    end
    return odd_coeff(TAPS, (TAPS - 1 - k) / 2);
  endfunction

  function automatic int saturate(input longint value, input int low, input int high);
    if (value > longint'(high)) begin
      return high;
    end
    if (value < longint'(low)) begin
      return low;
    end
    return int'(value);
  endfunction

  function automatic int magnitude(input int value);
    return (value >= 0) ? value : -value - 1;
  endfunction

  function automatic int bit_length(input int value);
    int length;
    length = 0;
    while (value > 0) begin
      value = value >> 1;
      length++;
    end
    return length;
  endfunction

  // Power-of-two feedback term c*e for a 4-bit coefficient code
  function automatic int feedback(input logic [3:0] code, input int error);
    int term;
    case (code[2:0])
      3'd1: term = error >>> 2;
      3'd2: term = error >>> 1;
      3'd3: term = error;
      3'd4: term = error * 2;
      default: term = 0;
    endcase
    return code[3] ? -term : term;
  endfunction

  function automatic int signed16(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  // xorshift64*, so that every simulator draws the same stimulus for a seed
  class iqc_random;
    logic [63:0] state;

    function new(input int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(unsigned'(seed)) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 64'd0) begin
        state = 64'd1;
      end
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    // 0 .. limit-1
    function int below(input int limit);
      logic [63:0] value;
      value = next();
      if (limit <= 1) begin
        return 0;
      end
      return int'(value[63:32] % 32'(limit));
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function logic chance(input int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Blocks expected from one branch, per carrier in burst order, and the checks on them
  class iqc_scoreboard;
    string name;
    expected_t expected [CARRIERS][$];
    int last_serial;
    logic [7:0] next_sequence [CARRIERS];
    int skipped [CARRIERS];
    int skipped_total;
    int received;
    int errors;
    string last_error;
    int matched_serial;
    longint matched_edge;

    function new(input string label);
      name = label;
      flush();
    endfunction

    // Core reset: blocks not yet seen may or may not have left, and the counters restart
    function void flush();
      for (int c = 0; c < CARRIERS; c++) begin
        expected[c].delete();
        next_sequence[c] = 8'd0;
        skipped[c] = 0;
      end
      last_serial = -1;
      skipped_total = 0;
    endfunction

    function void push(input int carrier, input block_t block, input int serial, input longint last_edge);
      expected_t entry;
      entry.block = block;
      entry.serial = serial;
      entry.last_edge = last_edge;
      expected[carrier].push_back(entry);
    endfunction

    function int pending();
      int total;
      total = 0;
      for (int c = 0; c < CARRIERS; c++) begin
        total += expected[c].size();
      end
      return total;
    endfunction

    static function logic same_bytes(input block_t a, input block_t b);
      return a[8*BLOCK_BYTES-1:0] == b[8*BLOCK_BYTES-1:0];
    endfunction

    // Match a received block, after dropping the blocks that the partition reports lost.
    // With a count at the limit the number lost is open, so the block is found by content.
    function logic take(input int carrier, input block_t block, input int drops);
      int position;
      position = -1;
      matched_serial = -1;
      if (drops < DROP_LIMIT) begin
        if (expected[carrier].size() > drops && same_bytes(expected[carrier][drops].block, block)) begin
          position = drops;
        end
      end else begin
        for (int i = DROP_LIMIT; i < expected[carrier].size(); i++) begin
          if (same_bytes(expected[carrier][i].block, block)) begin
            position = i;
            break;
          end
        end
      end
      if (position < 0) begin
        if (expected[carrier].size() == 0) begin
          last_error = $sformatf("%s carrier %0d: unexpected block %h (none pending)", name, carrier,
                                 block[8*BLOCK_BYTES-1:0]);
        end else if (expected[carrier].size() > drops) begin
          last_error = $sformatf("%s carrier %0d drop count %0d: got %h expected %h (serial %0d)", name, carrier,
                                 drops, block[8*BLOCK_BYTES-1:0],
                                 expected[carrier][(drops < DROP_LIMIT) ? drops : 0].block[8*BLOCK_BYTES-1:0],
                                 expected[carrier][(drops < DROP_LIMIT) ? drops : 0].serial);
        end else begin
          last_error = $sformatf("%s carrier %0d: drop count %0d but only %0d blocks pending, got %h", name,
                                 carrier, drops, expected[carrier].size(), block[8*BLOCK_BYTES-1:0]);
        end
        errors++;
        return 1'b0;
      end
      matched_serial = expected[carrier][position].serial;
      matched_edge = expected[carrier][position].last_edge;
      if (matched_serial <= last_serial) begin
        last_error = $sformatf("%s carrier %0d: block of serial %0d after serial %0d, out of branch order", name,
                               carrier, matched_serial, last_serial);
        errors++;
        return 1'b0;
      end
      last_serial = matched_serial;
      skipped[carrier] += position;
      skipped_total += position;
      for (int i = 0; i <= position; i++) begin
        void'(expected[carrier].pop_front());
      end
      received++;
      return 1'b1;
    endfunction

    // Partition output: the drop count is byte 37, and bytes 38 and 39 are zero
    function logic check_block(input int carrier, input block_t block);
      int drops;
      drops = int'(block[8*37 +: 8]);
      if (block[8*38 +: 16] != 16'd0) begin
        last_error = $sformatf("%s carrier %0d: pad bytes %h not zero", name, carrier, block[8*38 +: 16]);
        errors++;
        return 1'b0;
      end
      if (drops > DROP_LIMIT) begin
        last_error = $sformatf("%s carrier %0d: drop count %0d over %0d", name, carrier, drops, DROP_LIMIT);
        errors++;
        return 1'b0;
      end
      return take(carrier, block, drops);
    endfunction

    // Stream message: the drop count shows only as the step of SEQ_ID
    function logic check_message(input int carrier, input block_t block, input logic [7:0] sequence_number);
      int drops;
      drops = int'(8'(sequence_number - next_sequence[carrier]));
      if (drops > DROP_LIMIT) begin
        last_error = $sformatf("%s carrier %0d: SEQ_ID %0d after next %0d, a step over %0d", name, carrier,
                               sequence_number, next_sequence[carrier], DROP_LIMIT + 1);
        errors++;
        return 1'b0;
      end
      if (!take(carrier, block, drops)) begin
        return 1'b0;
      end
      next_sequence[carrier] = sequence_number + 8'd1;
      return 1'b1;
    endfunction
  endclass

  // Block-level model of one partition: framing, history, decimator, exponent, quantizer, packer
  class iqc_branch_model;
    iqc_scoreboard board;
    logic [15:0] enable;
    logic [7:0] profile [CARRIERS];
    int history_i [CARRIERS][HISTORY];
    int history_q [CARRIERS][HISTORY];
    int error_i [CARRIERS][2];
    int error_q [CARRIERS][2];
    int stored_exponent [CARRIERS];
    logic fresh [CARRIERS];
    int malformed;
    int serial;
    int accepted_bursts;
    longint now;
    longint edge_of_serial [$];

    logic open;
    logic accepted;
    int open_carrier;
    int count;
    int burst_i [BURST];
    int burst_q [BURST];

    function new(input iqc_scoreboard scoreboard);
      board = scoreboard;
      serial = 0;
      now = 0;
      reset();
    endfunction

    function void clear_history(input int carrier);
      for (int k = 0; k < HISTORY; k++) begin
        history_i[carrier][k] = 0;
        history_q[carrier][k] = 0;
      end
    endfunction

    function void reset();
      enable = 16'd0;
      for (int c = 0; c < CARRIERS; c++) begin
        profile[c] = 8'd0;
        clear_history(c);
        error_i[c][0] = 0;
        error_i[c][1] = 0;
        error_q[c][0] = 0;
        error_q[c][1] = 0;
        stored_exponent[c] = 0;
        fresh[c] = 1'b1;
      end
      malformed = 0;
      accepted_bursts = 0;
      open = 1'b0;
      accepted = 1'b0;
      count = 0;
      board.flush();
    endfunction

    // The core copy of the configuration changes
    function void configure(input logic [15:0] new_enable, input logic [7:0] new_profile [CARRIERS]);
      for (int c = 0; c < CARRIERS; c++) begin
        if (new_enable[c] && !enable[c]) begin
          clear_history(c);
          fresh[c] = 1'b1;
        end
        profile[c] = new_profile[c];
      end
      enable = new_enable;
    endfunction

    function void set_enable(input logic [15:0] new_enable);
      logic [7:0] same [CARRIERS];
      for (int c = 0; c < CARRIERS; c++) begin
        same[c] = profile[c];
      end
      configure(new_enable, same);
    endfunction

    function void start(input sample_t sample);
      open = 1'b1;
      open_carrier = int'(sample.carrier);
      accepted = enable[sample.carrier];
      count = 0;
      store(sample);
    endfunction

    function void store(input sample_t sample);
      burst_i[count] = signed16(sample.data[31:16]);
      burst_q[count] = signed16(sample.data[15:0]);
      count++;
    endfunction

    // One cycle that the input port accepted
    function void step(input sample_t sample);
      if (open) begin
        if (!sample.valid || sample.first || int'(sample.carrier) != open_carrier) begin
          if (accepted) begin
            malformed++;
            clear_history(open_carrier);
          end
          open = 1'b0;
          if (sample.valid && sample.first) begin
            start(sample);
          end
        end else begin
          store(sample);
          if (count == BURST) begin
            open = 1'b0;
            if (accepted) begin
              compress();
            end
          end
        end
      end else if (sample.valid && sample.first) begin
        start(sample);
      end
    endfunction

    function void compress();
      int line_i [HISTORY + BURST];
      int line_q [HISTORY + BURST];
      int out_i [BLOCK];
      int out_q [BLOCK];
      int largest;
      int shift;
      int carrier;
      longint sum_i;
      longint sum_q;
      logic [3:0] c1;
      logic [3:0] c2;
      logic [287:0] mantissas;
      block_t block;

      carrier = open_carrier;
      for (int k = 0; k < HISTORY; k++) begin
        line_i[k] = history_i[carrier][k];
        line_q[k] = history_q[carrier][k];
      end
      for (int n = 0; n < BURST; n++) begin
        line_i[HISTORY + n] = burst_i[n];
        line_q[HISTORY + n] = burst_q[n];
      end

      // Decimate: output j has x[2j+1] as its newest input
      largest = 0;
      for (int j = 0; j < BLOCK; j++) begin
        sum_i = 0;
        sum_q = 0;
        for (int k = 0; k < TAPS; k++) begin
          if (HISTORY + 2 * j + 1 - k >= 0) begin
            sum_i += longint'(tap(k)) * longint'(line_i[HISTORY + 2 * j + 1 - k]);
            sum_q += longint'(tap(k)) * longint'(line_q[HISTORY + 2 * j + 1 - k]);
          end
        end
        out_i[j] = saturate((sum_i + 16384) >>> 15, -32768, 32767);
        out_q[j] = saturate((sum_q + 16384) >>> 15, -32768, 32767);
        if (magnitude(out_i[j]) > largest) begin
          largest = magnitude(out_i[j]);
        end
        if (magnitude(out_q[j]) > largest) begin
          largest = magnitude(out_q[j]);
        end
      end
      for (int k = 0; k < HISTORY; k++) begin
        history_i[carrier][k] = line_i[BURST + k];
        history_q[carrier][k] = line_q[BURST + k];
      end

      // Exponent and error carry-over
      shift = bit_length(largest) - 8;
      if (shift < 0) begin
        shift = 0;
      end
      if (fresh[carrier] || shift != stored_exponent[carrier]) begin
        error_i[carrier][0] = 0;
        error_i[carrier][1] = 0;
        error_q[carrier][0] = 0;
        error_q[carrier][1] = 0;
      end
      stored_exponent[carrier] = shift;
      fresh[carrier] = 1'b0;

      // Noise-feedback quantizer
      c1 = profile[carrier][3:0];
      c2 = profile[carrier][7:4];
      mantissas = '0;
      for (int j = 0; j < BLOCK; j++) begin
        mantissas[287 - 18 * j -: 9] = 9'(quantize(out_i[j], shift, c1, c2, error_i[carrier][0], error_i[carrier][1]));
        mantissas[278 - 18 * j -: 9] = 9'(quantize(out_q[j], shift, c1, c2, error_q[carrier][0], error_q[carrier][1]));
      end

      // Pack: exponent byte, then the mantissa stream MSB first
      block = '0;
      block[7:0] = 8'(shift);
      for (int n = 0; n < 36; n++) begin
        block[8 * (n + 1) +: 8] = mantissas[287 - 8 * n -: 8];
      end
      board.push(carrier, block, serial, now);
      edge_of_serial.push_back(now);
      serial++;
      accepted_bursts++;
    endfunction

    static function int quantize(input int x, input int shift, input logic [3:0] c1, input logic [3:0] c2,
                                 inout int e1, inout int e2);
      int v;
      int w;
      int q;
      int e;
      v = x * (1 << (10 - shift)) + feedback(c1, e1) + feedback(c2, e2);
      w = v + 512;
      q = w >>> 10;
      if (q > 255) begin
        q = 255;
        e = -512;
      end else if (q < -256) begin
        q = -256;
        e = 512;
      end else begin
        e = q * 1024 - v;
      end
      e2 = e1;
      e1 = e;
      return q;
    endfunction
  endclass

endpackage
