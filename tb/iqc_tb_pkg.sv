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

  // Input-free cycles before a burst that finds the partition empty
  localparam int QUIET_CYCLES = 64;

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
    logic    alone;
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
    logic matched_alone;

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

    // alone: the burst found the partition empty
    function void push(input int carrier, input block_t block, input int serial, input longint last_edge,
                       input logic alone = 1'b0);
      expected_t entry;
      entry.block = block;
      entry.serial = serial;
      entry.last_edge = last_edge;
      entry.alone = alone;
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
      matched_alone = 1'b0;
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
      matched_alone = expected[carrier][position].alone;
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
    logic alone;
    longint start_edge;
    longint last_valid_edge;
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
      alone = 1'b0;
      start_edge = -1;
      last_valid_edge = now;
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

    function void start(input sample_t sample, input longint quiet_since);
      open = 1'b1;
      alone = board.pending() == 0 && now - quiet_since >= QUIET_CYCLES;
      start_edge = now;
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
      longint quiet_since;
      quiet_since = last_valid_edge;
      if (sample.valid) begin
        last_valid_edge = now;
      end
      if (open) begin
        if (!sample.valid || sample.first || int'(sample.carrier) != open_carrier) begin
          if (accepted) begin
            malformed++;
            clear_history(open_carrier);
          end
          open = 1'b0;
          if (sample.valid && sample.first) begin
            start(sample, quiet_since);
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
        start(sample, quiet_since);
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
      board.push(carrier, block, serial, now, alone);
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

  // Branch clock gate enable as the gate probe sees it, in a build that binds the probe
  int gate_probes = 0;
  logic gate_probe_enable;

  // Control state of the units that drive the gate's wake and busy terms
  typedef struct packed {
    // Core reset and gate
    logic reset_stage;
    logic rst;
    logic gate_open;
    logic [2:0] hold;

    // Input stage
    logic pin_valid;
    logic pin_first;
    logic [3:0] pin_carrier;
    logic burst_open;
    logic burst_accepted;
    logic [3:0] burst_carrier;
    logic [4:0] burst_count;
    logic push;
    logic push_first;
    logic [3:0] push_carrier;
    logic abort;
    logic [3:0] abort_carrier;

    // Burst FIFO
    logic [5:0] write_pointer;
    logic [4:0] read_pointer;
    logic [4:0] burst_start;
    logic burst_reached;
    logic [3:0] pair_index;

    // History control
    logic [15:0] history_valid;
    logic [3:0] live_carrier;
    logic live_keep;
    logic next_pending;
    logic [3:0] next_carrier;
    logic [1:0] load_state;
    logic [3:0] read_word;
    logic next_stale;
    logic swap_now;
    logic [3:0] swap_carrier;
    logic swap_stale;
    logic capture;
    logic writeback_active;
    logic [3:0] writeback_carrier;
    logic [3:0] writeback_word;
    logic writeback_clean;

    // Filter stages 0 to 4: pair, sum, product, partial, output
    logic [4:0] stage_valid;
    logic [4:0] stage_abort;
    logic [4:0][3:0] stage_index;
    logic [4:0][3:0] stage_carrier;

    // Block writer
    logic in_valid;
    logic in_abort;
    logic [3:0] in_carrier;
    logic [3:0] in_index;
    logic open;
    logic [3:0] open_carrier;
    logic word0_written;
    logic pending;
    logic issue_active;
    logic [3:0] issue_index;
    logic [1:0] first_state;
    logic first_open;
    logic fetch_active;
    logic [2:0] fetch_word;
    logic fifo_landing;
    logic [1:0] fifo_count;

    // Quantizer stages, packer and output queue
    logic [2:0] quantizer_valid;
    logic [2:0][3:0] quantizer_index;
    logic emit_valid;
    logic [2:0] emit_word;
    logic stat_dropped;
    logic [4:0] blocks_held;

    // Configuration crossing, core end
    logic request_stage;
    logic request_seen;
    logic [1:0] cfg_state;
    logic cfg_wake;
    logic cfg_acknowledge;
    logic cfg_loaded;
    logic [15:0] cfg_enable;
    logic [15:0] cfg_enabled_pulse;

    // Configuration crossing, ring node
    logic ring_reset_stage;
    logic ring_rst;
    logic [1:0] core_reset_seen;
    logic [1:0] loaded_seen;
    logic [1:0] acknowledge_seen;
    logic [15:0] carrier_enable;
    logic config_dirty;
    logic resend_due;
    logic cfg_request;
    logic cfg_release;
    logic [15:0] enable_shadow;
  } gate_state_t;

  // Cycle model of the branch clock gate, from the timing that the specification gives for the
  // gate's wake and busy terms. It steps at every core and ring edge on the port values alone.
  class iqc_gate_model;
    localparam int WORDS = (TAPS - 1) / 2;
    localparam logic [1:0] LOAD_WAIT = 2'd0;
    localparam logic [1:0] LOAD_READ = 2'd1;
    localparam logic [1:0] LOAD_DONE = 2'd2;
    localparam logic [1:0] FIRST_EMPTY = 2'd0;
    localparam logic [1:0] FIRST_WAIT = 2'd1;
    localparam logic [1:0] FIRST_FULL = 2'd2;
    localparam logic [1:0] CFG_IDLE = 2'd0;
    localparam logic [1:0] CFG_WAKE = 2'd1;
    localparam logic [1:0] CFG_APPLY = 2'd2;
    localparam logic [1:0] CFG_ACKNOWLEDGE = 2'd3;

    gate_state_t s;

    // The enable in the current core cycle, and whether every register it depends on has
    // been through a reset
    logic enable;
    logic known;
    int core_resets;
    int ring_resets;

    function new();
      s = '0;
      enable = 1'b0;
      known = 1'b0;
      core_resets = 0;
      ring_resets = 0;
    endfunction

    function logic in_busy();
      return s.pin_valid | s.push | s.abort | (s.write_pointer != {s.read_pointer, 1'b0});
    endfunction

    function logic hb_busy();
      return s.next_pending | s.swap_now | s.capture | s.writeback_active | (|s.stage_valid) | (|s.stage_abort);
    endfunction

    function logic bk_busy();
      return s.in_valid | s.in_abort | s.pending | s.issue_active | s.fetch_active | s.fifo_landing
           | (s.first_state == FIRST_WAIT) | (|s.quantizer_valid) | s.emit_valid | s.stat_dropped
           | (s.blocks_held != 5'd0);
    endfunction

    // A core edge. pins are the branch inputs that it samples, rst_n_pin is core_rst_n at it,
    // and moved is high when a word with bo_last moves at it.
    function void core_edge(input sample_t pins, input logic rst_n_pin, input logic moved);
      gate_state_t n;
      logic activity;
      logic starts;
      logic continues;
      logic breaks;
      logic [5:0] rewind_pointer;
      logic [5:0] write_position;
      logic head_valid;
      logic abort_token;
      logic first_ready;
      logic read;
      logic read_swap;
      logic [3:0] read_carrier;
      logic sram_read;
      logic zero_decide;
      logic write_first;
      logic [3:0] live_carrier_new;
      logic live_keep_new;
      logic start_load;
      logic cancel;
      logic writeback_last;
      logic [15:0] abort_hit;
      logic [15:0] clear_valid;
      logic [15:0] set_valid;
      logic block_start;
      logic block_member;
      logic write_now;
      logic complete;
      logic abort_open;
      logic issue_free;
      logic start_now;
      logic start_pending;
      logic read_pending_first;
      logic read_fetch;
      logic read_open_first;
      logic first_release;
      logic first_cancel;
      logic fifo_pop;
      logic decide;
      logic queue_full;
      logic capture_config;

      n = s;
      activity = in_busy() | hb_busy() | bk_busy() | s.cfg_wake;

      // Input stage and burst FIFO
      starts = s.pin_valid & s.pin_first;
      continues = s.burst_open & s.pin_valid & ~s.pin_first & (s.pin_carrier == s.burst_carrier);
      breaks = s.burst_open & ~continues;
      rewind_pointer = s.burst_reached ? {s.read_pointer, 1'b0} : {s.burst_start, 1'b0};
      write_position = s.abort ? rewind_pointer : s.write_pointer;
      head_valid = (s.write_pointer[5:1] != s.read_pointer) & ~s.abort;
      abort_token = s.abort & s.burst_reached;

      // History control
      first_ready = ~s.next_pending | (s.load_state == LOAD_DONE);
      read = head_valid & ((s.pair_index != 4'd0) | first_ready);
      read_swap = (s.pair_index == 4'd0) & s.next_pending;
      read_carrier = s.next_pending ? s.next_carrier : s.live_carrier;
      sram_read = s.next_pending & ((s.load_state == LOAD_READ) |
                  ((s.load_state == LOAD_WAIT) & ~s.writeback_active & s.history_valid[s.next_carrier]));
      zero_decide = s.next_pending & (s.load_state == LOAD_WAIT) & ~s.writeback_active &
                    ~s.history_valid[s.next_carrier];
      write_first = s.swap_now & s.live_keep;
      live_carrier_new = s.swap_now ? s.swap_carrier : s.live_carrier;
      live_keep_new = (s.swap_now ? ~s.swap_stale : s.live_keep) & ~s.cfg_enabled_pulse[live_carrier_new] &
                      ~(s.abort & (s.abort_carrier == live_carrier_new));
      start_load = s.push & s.push_first & ~(live_keep_new & (s.push_carrier == live_carrier_new));
      cancel = s.abort & (s.abort_carrier == s.next_carrier);
      writeback_last = s.writeback_active & (s.writeback_word == 4'(WORDS - 1));
      for (int c = 0; c < CARRIERS; c++) begin
        abort_hit[c] = s.abort & (s.abort_carrier == 4'(c));
        clear_valid[c] = s.cfg_enabled_pulse[c] | abort_hit[c] | (write_first & (s.live_carrier == 4'(c)));
        set_valid[c] = writeback_last & s.writeback_clean & (s.writeback_carrier == 4'(c));
      end

      // Block writer
      block_start = s.in_valid & (s.in_index == 4'd0);
      block_member = s.in_valid & s.open & (s.in_carrier == s.open_carrier) & (s.in_index != 4'd0);
      write_now = block_member & s.in_index[0];
      complete = block_member & (s.in_index == 4'd15);
      abort_open = s.in_abort & s.open & (s.in_carrier == s.open_carrier);
      issue_free = !s.issue_active || (s.issue_index == 4'd15);
      start_now = complete && (s.first_state != FIRST_EMPTY) && s.first_open && issue_free;
      start_pending = s.pending && (s.first_state != FIRST_EMPTY) && !s.first_open && issue_free;
      read_pending_first = 1'b0;
      read_fetch = 1'b0;
      read_open_first = 1'b0;
      if (!write_now) begin
        if (s.pending && (s.first_state == FIRST_EMPTY)) begin
          read_pending_first = 1'b1;
        end else if (s.fetch_active && ((s.fifo_count + {1'b0, s.fifo_landing}) < 2'd3)) begin
          read_fetch = 1'b1;
        end else if (s.open && s.word0_written && (s.first_state == FIRST_EMPTY) && !s.pending && !abort_open
                     && !block_start) begin
          read_open_first = 1'b1;
        end
      end
      first_release = s.issue_active && (s.issue_index == 4'd1);
      first_cancel = s.first_open && (abort_open || block_start);
      fifo_pop = s.issue_active && s.issue_index[0] && (s.issue_index != 4'd1);

      // Packer and output queue
      decide = s.emit_valid && (s.emit_word == 3'd0);
      queue_full = s.blocks_held == 5'd25;

      // Core reset synchronizer, gate control and input stage on the free-running clock
      n.reset_stage = ~rst_n_pin;
      n.rst = s.reset_stage;
      if (s.rst) begin
        n.gate_open = 1'b1;
        n.hold = 3'd7;
      end else if (activity) begin
        n.gate_open = 1'b1;
        n.hold = 3'd7;
      end else if (s.hold != 3'd0) begin
        n.hold = s.hold - 3'd1;
      end else begin
        n.gate_open = 1'b0;
      end

      n.pin_valid = s.rst ? 1'b0 : pins.valid;
      n.pin_first = pins.first;
      n.pin_carrier = pins.carrier;
      if (s.rst) begin
        n.burst_open = 1'b0;
        n.burst_accepted = 1'b0;
        n.burst_carrier = '0;
        n.burst_count = '0;
      end else if (starts) begin
        n.burst_open = 1'b1;
        n.burst_accepted = s.cfg_enable[s.pin_carrier];
        n.burst_carrier = s.pin_carrier;
        n.burst_count = 5'd1;
      end else if (continues) begin
        n.burst_count = s.burst_count + 5'd1;
        if (s.burst_count == 5'd31) begin
          n.burst_open = 1'b0;
        end
      end else if (breaks) begin
        n.burst_open = 1'b0;
      end
      if (s.rst) begin
        n.push = 1'b0;
        n.abort = 1'b0;
        n.push_first = 1'b0;
        n.push_carrier = '0;
        n.abort_carrier = '0;
      end else begin
        n.push = (starts & s.cfg_enable[s.pin_carrier]) | (continues & s.burst_accepted);
        n.abort = breaks & s.burst_accepted;
        n.push_first = starts;
        n.push_carrier = s.pin_carrier;
        n.abort_carrier = s.burst_carrier;
      end

      // Configuration crossing, core end
      n.request_stage = s.cfg_request;
      n.request_seen = s.request_stage;
      capture_config = (s.cfg_state == CFG_WAKE) & s.request_seen & s.gate_open;
      if (s.rst) begin
        n.cfg_state = CFG_IDLE;
        n.cfg_wake = 1'b0;
        n.cfg_acknowledge = 1'b0;
        n.cfg_loaded = 1'b0;
        n.cfg_enable = '0;
        n.cfg_enabled_pulse = '0;
      end else begin
        n.cfg_enabled_pulse = '0;
        if (capture_config) begin
          n.cfg_enable = s.enable_shadow;
          n.cfg_enabled_pulse = s.enable_shadow & ~s.cfg_enable;
          n.cfg_loaded = 1'b1;
        end
        case (s.cfg_state)
          CFG_IDLE: begin
            if (s.request_seen) begin
              n.cfg_state = CFG_WAKE;
              n.cfg_wake = 1'b1;
            end
          end
          CFG_WAKE: begin
            if (!s.request_seen) begin
              n.cfg_state = CFG_IDLE;
              n.cfg_wake = 1'b0;
            end else if (s.gate_open) begin
              n.cfg_state = CFG_APPLY;
            end
          end
          CFG_APPLY: begin
            n.cfg_state = CFG_ACKNOWLEDGE;
            n.cfg_wake = 1'b0;
            n.cfg_acknowledge = 1'b1;
          end
          default: begin
            if (!s.request_seen) begin
              n.cfg_state = CFG_IDLE;
              n.cfg_acknowledge = 1'b0;
            end
          end
        endcase
      end

      // The gated units take this edge only if the enable was high in the cycle before it
      if (enable) begin
        // Burst FIFO
        if (s.rst) begin
          n.write_pointer = '0;
          n.read_pointer = '0;
          n.burst_start = '0;
          n.burst_reached = 1'b0;
          n.pair_index = '0;
        end else begin
          if (s.push) begin
            n.write_pointer = write_position + 6'd1;
          end else if (s.abort) begin
            n.write_pointer = rewind_pointer;
          end
          if (s.push & s.push_first) begin
            n.burst_start = write_position[5:1];
            n.burst_reached = 1'b0;
          end else if (read & (s.read_pointer == s.burst_start)) begin
            n.burst_reached = 1'b1;
          end
          if (read) begin
            n.read_pointer = s.read_pointer + 5'd1;
            n.pair_index = s.pair_index + 4'd1;
          end else if (abort_token) begin
            n.pair_index = '0;
          end
        end

        // History control
        if (s.rst) begin
          n.history_valid = '0;
          n.live_carrier = '0;
          n.live_keep = 1'b0;
          n.next_pending = 1'b0;
          n.next_carrier = '0;
          n.load_state = LOAD_WAIT;
          n.read_word = '0;
          n.next_stale = 1'b0;
          n.swap_now = 1'b0;
          n.swap_carrier = '0;
          n.swap_stale = 1'b0;
          n.capture = 1'b0;
          n.writeback_active = 1'b0;
          n.writeback_carrier = '0;
          n.writeback_word = '0;
          n.writeback_clean = 1'b0;
        end else begin
          n.history_valid = (s.history_valid | set_valid) & ~clear_valid;
          n.live_carrier = live_carrier_new;
          n.live_keep = live_keep_new;
          n.capture = sram_read;
          if (sram_read) begin
            n.read_word = s.read_word + 4'd1;
            n.load_state = (s.read_word == 4'(WORDS - 1)) ? LOAD_DONE : LOAD_READ;
          end
          if (zero_decide) begin
            n.load_state = LOAD_DONE;
          end
          if (s.next_pending & s.cfg_enabled_pulse[s.next_carrier]) begin
            n.next_stale = 1'b1;
          end
          n.swap_now = read & read_swap;
          if (read & read_swap) begin
            n.swap_carrier = s.next_carrier;
            n.swap_stale = s.next_stale | s.cfg_enabled_pulse[s.next_carrier];
            n.next_pending = 1'b0;
          end else if (cancel) begin
            n.next_pending = 1'b0;
          end
          if (start_load) begin
            n.next_pending = 1'b1;
            n.next_carrier = s.push_carrier;
            n.load_state = LOAD_WAIT;
            n.read_word = '0;
            n.next_stale = 1'b0;
          end
          if (s.writeback_active) begin
            n.writeback_word = s.writeback_word + 4'd1;
            if (writeback_last) begin
              n.writeback_active = 1'b0;
            end
            if (s.cfg_enabled_pulse[s.writeback_carrier] | abort_hit[s.writeback_carrier]) begin
              n.writeback_clean = 1'b0;
            end
          end
          if (write_first) begin
            n.writeback_active = 1'b1;
            n.writeback_carrier = s.live_carrier;
            n.writeback_word = 4'd1;
            n.writeback_clean = ~s.cfg_enabled_pulse[s.live_carrier];
          end
        end

        // Filter. The later stages copy index and carrier on every edge.
        if (s.rst) begin
          n.stage_valid = '0;
          n.stage_abort = '0;
          n.stage_carrier[0] = '0;
        end else begin
          n.stage_valid = {s.stage_valid[3:0], read};
          n.stage_abort = {s.stage_abort[3:0], abort_token};
          if (abort_token) begin
            n.stage_carrier[0] = s.abort_carrier;
          end else if (read & (s.pair_index == 4'd0)) begin
            n.stage_carrier[0] = read_carrier;
          end
        end
        if (read) begin
          n.stage_index[0] = s.pair_index;
        end
        for (int k = 1; k < 4; k++) begin
          n.stage_index[k] = s.stage_index[k - 1];
          n.stage_carrier[k] = s.stage_carrier[k - 1];
        end
        if (s.rst) begin
          n.stage_index[4] = '0;
          n.stage_carrier[4] = '0;
        end else if (s.stage_valid[3] | s.stage_abort[3]) begin
          n.stage_index[4] = s.stage_index[3];
          n.stage_carrier[4] = s.stage_carrier[3];
        end

        // Block writer
        n.in_valid = s.rst ? 1'b0 : s.stage_valid[4];
        n.in_abort = s.rst ? 1'b0 : s.stage_abort[4];
        if (s.stage_valid[4] || s.stage_abort[4]) begin
          n.in_carrier = s.stage_carrier[4];
          n.in_index = s.stage_index[4];
        end
        if (s.rst) begin
          n.open = 1'b0;
          n.word0_written = 1'b0;
        end else begin
          if (block_start) begin
            n.open = 1'b1;
            n.word0_written = 1'b0;
          end else if (complete || abort_open) begin
            n.open = 1'b0;
          end
          if (write_now && (s.in_index[3:1] == 3'd0)) begin
            n.word0_written = 1'b1;
          end
        end
        if (block_start) begin
          n.open_carrier = s.in_carrier;
        end
        if (s.rst) begin
          n.pending = 1'b0;
        end else if (complete && !start_now) begin
          n.pending = 1'b1;
        end else if (start_pending) begin
          n.pending = 1'b0;
        end
        if (s.rst) begin
          n.issue_active = 1'b0;
          n.issue_index = 4'd0;
        end else if (start_now || start_pending) begin
          n.issue_active = 1'b1;
          n.issue_index = 4'd0;
        end else if (s.issue_active) begin
          n.issue_active = (s.issue_index != 4'd15);
          n.issue_index = s.issue_index + 4'd1;
        end
        if (s.rst) begin
          n.first_state = FIRST_EMPTY;
          n.first_open = 1'b0;
        end else begin
          if (read_pending_first || read_open_first) begin
            n.first_state = FIRST_WAIT;
            n.first_open = read_open_first;
          end else if (first_release || first_cancel) begin
            n.first_state = FIRST_EMPTY;
          end else if (s.first_state == FIRST_WAIT) begin
            n.first_state = FIRST_FULL;
          end
          if (complete) begin
            n.first_open = 1'b0;
          end
        end
        if (s.rst) begin
          n.fetch_active = 1'b0;
          n.fetch_word = 3'd1;
          n.fifo_landing = 1'b0;
          n.fifo_count = 2'd0;
        end else begin
          if (complete) begin
            n.fetch_active = 1'b1;
            n.fetch_word = 3'd1;
          end else if (read_fetch) begin
            n.fetch_active = (s.fetch_word != 3'd7);
            n.fetch_word = s.fetch_word + 3'd1;
          end
          n.fifo_landing = read_fetch;
          n.fifo_count = s.fifo_count + {1'b0, s.fifo_landing} - {1'b0, fifo_pop};
        end

        // Quantizer
        if (s.rst) begin
          n.quantizer_valid = '0;
        end else begin
          n.quantizer_valid = {s.quantizer_valid[1:0], s.issue_active};
        end
        if (s.issue_active) begin
          n.quantizer_index[0] = s.issue_index;
        end
        for (int k = 1; k < 3; k++) begin
          if (s.quantizer_valid[k - 1]) begin
            n.quantizer_index[k] = s.quantizer_index[k - 1];
          end
        end

        // Packer: words end after pairs 3, 6, 10, 13 and 15
        if (s.rst) begin
          n.emit_valid = 1'b0;
          n.stat_dropped = 1'b0;
        end else begin
          n.emit_valid = s.quantizer_valid[2] && (s.quantizer_index[2] inside {4'd3, 4'd6, 4'd10, 4'd13, 4'd15});
          n.stat_dropped = decide && queue_full;
        end
        case (s.quantizer_index[2])
          4'd3: n.emit_word = 3'd0;
          4'd6: n.emit_word = 3'd1;
          4'd10: n.emit_word = 3'd2;
          4'd13: n.emit_word = 3'd3;
          default: n.emit_word = 3'd4;
        endcase

        // Output queue: a block from its word 0 written to its word 4 moved
        if (s.rst) begin
          n.blocks_held = '0;
        end else begin
          n.blocks_held = s.blocks_held + {4'd0, decide && !queue_full} - {4'd0, moved};
        end
      end

      if (s.rst) begin
        core_resets++;
      end
      s = n;
      enable = s.rst | s.gate_open;
      known = core_resets > 0 && ring_resets > 0;
    endfunction

    // A ring edge, with the ring input and ring_rst_n as sampled at it
    function void ring_edge(input logic in_valid, input logic [31:0] in_data, input logic rst_n_pin);
      gate_state_t n;
      logic perform;
      logic write_strobe;
      logic profile_selected;
      logic config_write;
      logic transfer_due;
      logic transfer_start;

      n = s;
      perform = in_valid & ~in_data[30] & (in_data[29:26] == 4'd0) & ~s.core_reset_seen[1];
      write_strobe = perform & in_data[31];
      profile_selected = in_data[25:20] == 6'h01;
      config_write = write_strobe & (profile_selected | (in_data[25:16] == 10'h001));
      transfer_due = s.config_dirty | s.resend_due | ~s.loaded_seen[1];
      transfer_start = transfer_due & ~s.cfg_request & ~s.cfg_release & ~s.acknowledge_seen[1];

      n.ring_reset_stage = ~rst_n_pin;
      n.ring_rst = s.ring_reset_stage;
      n.core_reset_seen = {s.core_reset_seen[0], s.rst};
      n.loaded_seen = {s.loaded_seen[0], s.cfg_loaded};
      n.acknowledge_seen = {s.acknowledge_seen[0], s.cfg_acknowledge};
      if (s.ring_rst) begin
        n.carrier_enable = '0;
        n.cfg_request = 1'b0;
        n.cfg_release = 1'b0;
        n.resend_due = 1'b1;
        n.config_dirty = 1'b0;
        ring_resets++;
      end else begin
        if (write_strobe && !profile_selected && in_data[25:16] == 10'h001) begin
          n.carrier_enable = in_data[15:0];
        end
        if (transfer_start) begin
          n.cfg_request = 1'b1;
          n.resend_due = 1'b0;
        end else if (s.cfg_request && s.acknowledge_seen[1]) begin
          n.cfg_request = 1'b0;
          n.cfg_release = 1'b1;
        end else if (s.cfg_release && !s.acknowledge_seen[1]) begin
          n.cfg_release = 1'b0;
        end
        if (config_write) begin
          n.config_dirty = 1'b1;
        end else if (transfer_start) begin
          n.config_dirty = 1'b0;
        end
      end
      if (transfer_start) begin
        n.enable_shadow = s.carrier_enable;
      end
      s = n;
    endfunction
  endclass

endpackage
