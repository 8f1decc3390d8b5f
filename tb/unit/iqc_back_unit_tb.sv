// Unit testbench of iqc_back against a behavioural model of the exponent, quantizer and packing
`timescale 1ps / 1ps

module iqc_back_unit_tb;

  localparam int PERIOD = 1250;
  localparam int QUEUE_BLOCKS = 25;
  localparam int DROP_LIMIT = 126;
  localparam int BACK_BUDGET = 30;

  // Clocks and gate
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic wake = 1'b0;
  logic gate_enable;
  logic gated_clk;
  int   idle_cycles = 0;
  int   cycle = 0;

  always #(PERIOD / 2) clk = ~clk;

  assign gate_enable = rst || wake || (idle_cycles < 8);

  ICGx2_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

  // Device under test
  logic         dec_valid = 1'b0;
  logic [3:0]   dec_carrier = '0;
  logic [3:0]   dec_index = '0;
  logic [15:0]  dec_i = '0;
  logic [15:0]  dec_q = '0;
  logic         dec_abort = 1'b0;
  logic [127:0] cfg_profile = '0;
  logic [15:0]  cfg_enabled_pulse = '0;
  logic         bk_busy;
  logic         stat_dropped;
  logic         bo_valid;
  logic         bo_ready = 1'b0;
  logic         bo_last;
  logic [3:0]   bo_carrier;
  logic [63:0]  bo_data;

  iqc_back dut (
    .gated_clk         (gated_clk),
    .rst               (rst),
    .dec_valid         (dec_valid),
    .dec_carrier       (dec_carrier),
    .dec_index         (dec_index),
    .dec_i             (dec_i),
    .dec_q             (dec_q),
    .dec_abort         (dec_abort),
    .cfg_profile       (cfg_profile),
    .cfg_enabled_pulse (cfg_enabled_pulse),
    .bk_busy           (bk_busy),
    .stat_dropped      (stat_dropped),
    .bo_valid          (bo_valid),
    .bo_ready          (bo_ready),
    .bo_last           (bo_last),
    .bo_carrier        (bo_carrier),
    .bo_data           (bo_data)
  );

  // Reference model state
  typedef struct {
    int          carrier;
    logic [63:0] words [5];
    int          sample_edge;
    bit          measure;
  } block_t;

  typedef struct {
    logic [63:0] data;
    int          carrier;
    bit          last;
    int          sample_edge;
    bit          measure;
  } word_t;

  block_t undecided [$];
  word_t  expected [$];

  int  error_last  [16][2];
  int  error_older [16][2];
  int  last_exponent [16];
  bit  fresh [16];
  int  drop_count [16];
  int  model_held = 0;
  bit  drop_pulse_due = 1'b0;
  int  last_complete_cycle = -100;

  // Coverage and results
  int errors = 0;
  int blocks_sent = 0;
  int blocks_aborted = 0;
  int blocks_dropped = 0;
  int blocks_received = 0;
  int words_received = 0;
  int exponent_seen [8];
  int c1_seen [16];
  int c2_seen [16];
  int saturated_high = 0;
  int saturated_low = 0;
  int cleared_by_exponent = 0;
  int cleared_by_enable = 0;
  int carried_over = 0;
  int drop_byte_max = 0;
  int drops_at_limit = 0;
  int skid_full_cycles = 0;
  int latency_max = 0;
  int latency_min = 1000;
  int latency_count = 0;
  bit measure_next = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int coefficient_term(input int error, input logic [3:0] code);
    int term;
    case (code[2:0])
      3'd1:    term = error >>> 2;
      3'd2:    term = error >>> 1;
      3'd3:    term = error;
      3'd4:    term = error <<< 1;
      default: term = 0;
    endcase
    return code[3] ? -term : term;
  endfunction

  function automatic int block_exponent(input logic signed [15:0] samples [32]);
    int largest;
    int length;
    largest = 0;
    for (int index = 0; index < 32; index++) begin
      int magnitude;
      magnitude = (samples[index] < 0) ? -int'(samples[index]) - 1 : int'(samples[index]);
      if (magnitude > largest) begin
        largest = magnitude;
      end
    end
    length = 0;
    while ((largest >> length) != 0) begin
      length++;
    end
    return (length > 8) ? length - 8 : 0;
  endfunction

  // Quantize and pack a finished block, leaving byte 37 for the drop decision
  task automatic model_block(input int carrier, input logic signed [15:0] samples [32]);
    block_t          block;
    logic [7:0]      bytes [40];
    logic [3:0]      c1;
    logic [3:0]      c2;
    int              exponent;
    int              mantissa [32];
    int              bit_position;

    exponent = block_exponent(samples);
    c1 = cfg_profile[8 * carrier +: 4];
    c2 = cfg_profile[8 * carrier + 4 +: 4];
    exponent_seen[exponent]++;
    c1_seen[c1]++;
    c2_seen[c2]++;

    if (fresh[carrier] || (last_exponent[carrier] != exponent)) begin
      if (fresh[carrier]) begin
        cleared_by_enable++;
      end else begin
        cleared_by_exponent++;
      end
      for (int rail = 0; rail < 2; rail++) begin
        error_last[carrier][rail] = 0;
        error_older[carrier][rail] = 0;
      end
    end else begin
      carried_over++;
    end
    fresh[carrier] = 1'b0;
    last_exponent[carrier] = exponent;

    for (int index = 0; index < 32; index++) begin
      int rail;
      int scaled;
      int value;
      int rounded;
      int quantized;
      int error;
      rail = index % 2;
      scaled = int'(samples[index]) * (1 << (10 - exponent));
      value = scaled + coefficient_term(error_last[carrier][rail], c1) + coefficient_term(error_older[carrier][rail], c2);
      rounded = value + 512;
      quantized = rounded >>> 10;
      if (quantized > 255) begin
        quantized = 255;
        error = -512;
        saturated_high++;
      end else if (quantized < -256) begin
        quantized = -256;
        error = 512;
        saturated_low++;
      end else begin
        error = quantized * 1024 - value;
      end
      error_older[carrier][rail] = error_last[carrier][rail];
      error_last[carrier][rail] = error;
      mantissa[index] = quantized;
    end

    for (int index = 0; index < 40; index++) begin
      bytes[index] = 8'd0;
    end
    bytes[0] = 8'(exponent);
    bit_position = 0;
    for (int index = 0; index < 32; index++) begin
      logic [8:0] code;
      code = 9'(mantissa[index]);
      for (int bit_index = 8; bit_index >= 0; bit_index--) begin
        bytes[1 + bit_position / 8][7 - bit_position % 8] = code[bit_index];
        bit_position++;
      end
    end

    block.carrier = carrier;
    for (int word = 0; word < 5; word++) begin
      for (int lane = 0; lane < 8; lane++) begin
        block.words[word][8 * lane +: 8] = bytes[8 * word + lane];
      end
    end
    block.sample_edge = cycle + 1;
    block.measure = measure_next;
    undecided.push_back(block);
    blocks_sent++;
  endtask

  task automatic model_reset();
    undecided.delete();
    expected.delete();
    for (int carrier = 0; carrier < 16; carrier++) begin
      fresh[carrier] = 1'b1;
      drop_count[carrier] = 0;
      last_exponent[carrier] = 0;
    end
    model_held = 0;
    drop_pulse_due = 1'b0;
  endtask

  // Monitor on the free-running clock
  logic        held_valid = 1'b0;
  logic [68:0] held_word;

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      idle_cycles <= 0;
    end else if (bk_busy || wake) begin
      idle_cycles <= 0;
    end else if (idle_cycles < 8) begin
      idle_cycles <= idle_cycles + 1;
    end

    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      if (dut.u_queue.skid_count == 2'd2) begin
        skid_full_cycles++;
      end

      // A stopped gate must not hide a live port
      if (!u_gate.enable_latched && (bo_valid || dut.u_packer.decide)) begin
        fail("activity while the branch clock is stopped");
      end

      if (stat_dropped != drop_pulse_due) begin
        fail($sformatf("stat_dropped %0d, expected %0d", stat_dropped, drop_pulse_due));
      end
      drop_pulse_due = 1'b0;

      // Drop decision, taken on the queue's count before this edge
      if (u_gate.enable_latched && dut.u_packer.decide) begin
        if (undecided.size() == 0) begin
          fail("block decided that the model does not have");
        end else begin
          block_t block;
          block = undecided.pop_front();
          if (int'(dut.u_packer.carrier) != block.carrier) begin
            fail($sformatf("decided carrier %0d, model %0d", dut.u_packer.carrier, block.carrier));
          end
          if (model_held == QUEUE_BLOCKS) begin
            if (drop_count[block.carrier] == DROP_LIMIT) begin
              drops_at_limit++;
            end else begin
              drop_count[block.carrier]++;
            end
            drop_pulse_due = 1'b1;
            blocks_dropped++;
          end else begin
            block.words[4][47:40] = 8'(drop_count[block.carrier]);
            if (drop_count[block.carrier] > drop_byte_max) begin
              drop_byte_max = drop_count[block.carrier];
            end
            drop_count[block.carrier] = 0;
            model_held++;
            for (int word = 0; word < 5; word++) begin
              word_t entry;
              entry.data = block.words[word];
              entry.carrier = block.carrier;
              entry.last = (word == 4);
              entry.sample_edge = block.sample_edge;
              entry.measure = block.measure;
              expected.push_back(entry);
            end
          end
        end
      end

      // Port rules
      if (held_valid && (!bo_valid || ({bo_last, bo_carrier, bo_data} != held_word))) begin
        fail("bo_* changed before the word moved");
      end
      held_valid <= bo_valid && !bo_ready;
      held_word  <= {bo_last, bo_carrier, bo_data};
      if (bo_valid && !bk_busy) begin
        fail("bo_valid without bk_busy");
      end

      // Word transfer
      if (bo_valid && bo_ready) begin
        words_received++;
        if (expected.size() == 0) begin
          fail("word that the model does not expect");
        end else begin
          word_t entry;
          entry = expected.pop_front();
          if (bo_data != entry.data || int'(bo_carrier) != entry.carrier || bo_last != entry.last) begin
            fail($sformatf("word %h carrier %0d last %0d, expected %h carrier %0d last %0d",
                           bo_data, bo_carrier, bo_last, entry.data, entry.carrier, entry.last));
          end
          if (entry.last) begin
            int latency;
            model_held--;
            blocks_received++;
            latency = cycle - entry.sample_edge;
            if (entry.measure) begin
              latency_count++;
              if (latency > latency_max) begin
                latency_max = latency;
              end
              if (latency < latency_min) begin
                latency_min = latency;
              end
            end
          end
        end
      end
    end
  end

  // Stimulus, one call a cycle at the falling edge
  task automatic idle();
    @(negedge clk);
    dec_valid = 1'b0;
    dec_abort = 1'b0;
    cfg_enabled_pulse = '0;
    wake = 1'b0;
  endtask

  task automatic drive_sample(input int carrier, input int index, input logic [15:0] value_i, input logic [15:0] value_q);
    @(negedge clk);
    dec_valid = 1'b1;
    dec_abort = 1'b0;
    cfg_enabled_pulse = '0;
    dec_carrier = 4'(carrier);
    dec_index = 4'(index);
    dec_i = value_i;
    dec_q = value_q;
    wake = 1'b1;
  endtask

  task automatic drive_abort(input int carrier);
    @(negedge clk);
    dec_valid = 1'b0;
    dec_abort = 1'b1;
    cfg_enabled_pulse = '0;
    dec_carrier = 4'(carrier);
    dec_index = $urandom;
    wake = 1'b1;
  endtask

  task automatic drive_enable(input logic [15:0] carriers);
    @(negedge clk);
    dec_valid = 1'b0;
    dec_abort = 1'b0;
    cfg_enabled_pulse = carriers;
    wake = 1'b1;
    for (int carrier = 0; carrier < 16; carrier++) begin
      if (carriers[carrier]) begin
        fresh[carrier] = 1'b1;
      end
    end
  endtask

  function automatic logic signed [15:0] random_sample(input int exponent, input int style);
    int limit;
    int value;
    limit = 1 << (8 + exponent);
    case (style)
      0: value = $urandom_range(0, 2 * limit - 1) - limit;
      1: value = ($urandom_range(0, 1) != 0) ? limit - 1 : -limit;
      default: value = $urandom_range(0, 1) != 0 ? $urandom_range(limit - 40, limit - 1) : -$urandom_range(limit - 40, limit);
    endcase
    return 16'(value);
  endfunction

  // One block: samples in order with gaps, optionally aborted after some samples
  task automatic send_block(input int carrier, input int exponent, input int gap_percent, input int abort_after);
    logic signed [15:0] samples [32];
    int style;
    int anchor;
    style = $urandom_range(0, 9);
    style = (style < 6) ? 0 : (style < 8) ? 1 : 2;
    for (int index = 0; index < 32; index++) begin
      samples[index] = random_sample(exponent, (style == 0) && ($urandom_range(0, 9) == 0) ? 1 : style);
    end
    if (exponent > 0) begin
      anchor = $urandom_range(0, 31);
      if (samples[anchor] >= 0) begin
        samples[anchor] = 16'((1 << (7 + exponent)) + $urandom_range(0, (1 << (7 + exponent)) - 1));
      end else begin
        samples[anchor] = 16'(-(1 << (7 + exponent)) - 1 - $urandom_range(0, (1 << (7 + exponent)) - 1));
      end
    end
    for (int index = 0; index < 16; index++) begin
      if (index == abort_after) begin
        drive_abort(carrier);
        blocks_aborted++;
        return;
      end
      while ((index > 0) && ($urandom_range(0, 99) < gap_percent)) begin
        idle();
      end
      drive_sample(carrier, index, samples[2 * index], samples[2 * index + 1]);
    end
    model_block(carrier, samples);
    last_complete_cycle = cycle;
  endtask

  // Profile changes and enables only while no finished block waits for the quantizer
  task automatic settle_and_configure(input int profile_percent, input int enable_percent);
    while (cycle - last_complete_cycle < 6) begin
      idle();
    end
    for (int carrier = 0; carrier < 16; carrier++) begin
      if ($urandom_range(0, 99) < profile_percent) begin
        cfg_profile[8 * carrier +: 8] = 8'($urandom);
      end
    end
    if ($urandom_range(0, 99) < enable_percent) begin
      drive_enable(16'(1 << $urandom_range(0, 15)) | (($urandom_range(0, 3) == 0) ? 16'($urandom) : 16'd0));
    end
  endtask

  int previous_carrier = 0;

  function automatic int pick_carrier(input int same_percent);
    if ($urandom_range(0, 99) < same_percent) begin
      return previous_carrier;
    end
    return $urandom_range(0, 15);
  endfunction

  // bo_ready pattern
  int ready_percent = 100;

  always @(negedge clk) begin
    if (rst) begin
      bo_ready <= 1'b0;
    end else begin
      bo_ready <= ($urandom_range(0, 99) < ready_percent);
    end
  end

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (((expected.size() != 0) || (undecided.size() != 0) || bk_busy) && (waited < limit)) begin
      idle();
      waited++;
    end
    if (waited >= limit) begin
      fail("queue did not drain");
    end
  endtask

  task automatic reset_pulse(input int length);
    @(negedge clk);
    rst = 1'b1;
    dec_valid = 1'b0;
    dec_abort = 1'b0;
    wake = 1'b0;
    repeat (length) begin
      @(negedge clk);
    end
    model_reset();
    rst = 1'b0;
  endtask

  initial begin
    int blocks;
    int carrier;
    int exponent;

    for (int index = 0; index < 16; index++) begin
      cfg_profile[8 * index +: 8] = 8'($urandom);
    end
    model_reset();
    repeat (6) begin
      @(negedge clk);
    end
    rst = 1'b0;
    repeat (4) begin
      idle();
    end

    // Isolated blocks, empty queue and bo_ready high: latency
    ready_percent = 100;
    measure_next = 1'b1;
    for (int index = 0; index < 16; index++) begin
      send_block(index, index % 8, 0, 16);
      drain(200);
    end
    measure_next = 1'b0;

    // Every coefficient code on c1 and on c2
    for (int code = 0; code < 16; code++) begin
      for (int repeat_index = 0; repeat_index < 6; repeat_index++) begin
        settle_and_configure(0, 0);
        cfg_profile[8 * 3 +: 8] = {4'(code + repeat_index), 4'(code)};
        cfg_profile[8 * 4 +: 8] = {4'(code), 4'(code * 7 + repeat_index)};
        send_block(3, $urandom_range(0, 7) < 2 ? 7 : 2, 10, 16);
        send_block(4, $urandom_range(0, 1), 10, 16);
      end
    end
    drain(1000);

    // Random traffic: gaps, aborts, same carrier back to back, enables and profile changes
    ready_percent = 70;
    for (blocks = 0; blocks < 1500; blocks++) begin
      int abort_after;
      carrier = pick_carrier(35);
      exponent = ($urandom_range(0, 3) == 0) ? previous_carrier % 8 : $urandom_range(0, 7);
      abort_after = ($urandom_range(0, 19) == 0) ? $urandom_range(0, 15) : 16;
      send_block(carrier, exponent, $urandom_range(0, 2) * 20, abort_after);
      previous_carrier = carrier;
      if ($urandom_range(0, 9) == 0) begin
        settle_and_configure(10, 40);
      end
      while ($urandom_range(0, 3) == 0) begin
        idle();
      end
    end
    drain(3000);

    // Full rate, no gaps at all, the same carrier back to back
    ready_percent = 95;
    for (blocks = 0; blocks < 400; blocks++) begin
      carrier = pick_carrier(60);
      exponent = ($urandom_range(0, 1) == 0) ? 3 : $urandom_range(0, 7);
      send_block(carrier, exponent, 0, 16);
      previous_carrier = carrier;
    end
    drain(3000);

    // Queue full: drops, a drop count that reaches and holds its limit
    ready_percent = 0;
    for (blocks = 0; blocks < 200; blocks++) begin
      carrier = (blocks % 6 == 5) ? 9 : 5;
      send_block(carrier, $urandom_range(0, 7), 0, 16);
    end
    ready_percent = 60;
    for (blocks = 0; blocks < 60; blocks++) begin
      carrier = ($urandom_range(0, 1) == 0) ? 9 : 5;
      send_block(carrier, $urandom_range(0, 7), 0, 16);
    end
    drain(3000);

    // Core reset in mid-traffic, then traffic again
    ready_percent = 50;
    for (blocks = 0; blocks < 20; blocks++) begin
      send_block(pick_carrier(50), $urandom_range(0, 7), 10, 16);
    end
    reset_pulse(32);
    ready_percent = 80;
    for (blocks = 0; blocks < 100; blocks++) begin
      carrier = pick_carrier(40);
      send_block(carrier, $urandom_range(0, 7), 20, 16);
      previous_carrier = carrier;
    end
    drain(3000);

    repeat (20) begin
      idle();
    end
    if (bk_busy || bo_valid) begin
      fail("busy after the queue drained");
    end
    if (u_gate.enable_latched) begin
      fail("branch clock still running when idle");
    end

    // Coverage
    for (int index = 0; index < 8; index++) begin
      if (exponent_seen[index] == 0) begin
        fail($sformatf("exponent %0d never seen", index));
      end
    end
    for (int index = 0; index < 16; index++) begin
      if (c1_seen[index] == 0 || c2_seen[index] == 0) begin
        fail($sformatf("coefficient code %0d not covered", index));
      end
    end
    if (saturated_high == 0 || saturated_low == 0) begin
      fail("saturation not covered at both ends");
    end
    if (cleared_by_exponent == 0 || cleared_by_enable == 0 || carried_over == 0) begin
      fail("error clearing or carry-over not covered");
    end
    if (drop_byte_max != DROP_LIMIT || drops_at_limit == 0) begin
      fail($sformatf("drop count reached %0d, %0d drops at the limit", drop_byte_max, drops_at_limit));
    end
    if (latency_max > BACK_BUDGET) begin
      fail($sformatf("latency %0d over %0d", latency_max, BACK_BUDGET));
    end

    $display("blocks sent %0d, aborted %0d, received %0d, dropped %0d, words %0d",
             blocks_sent, blocks_aborted, blocks_received, blocks_dropped, words_received);
    $display("saturated high %0d, low %0d; cleared by exponent %0d, by enable or reset %0d; carried over %0d",
             saturated_high, saturated_low, cleared_by_exponent, cleared_by_enable, carried_over);
    $display("drop byte max %0d, drops at the limit %0d, skid buffer full %0d cycles",
             drop_byte_max, drops_at_limit, skid_full_cycles);
    $display("LATENCY dec_index 15 to last word: min %0d max %0d cycles over %0d blocks",
             latency_min, latency_max, latency_count);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 400000);
    $display("FAIL time-out");
    $finish;
  end

endmodule
