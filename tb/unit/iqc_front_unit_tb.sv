// Unit testbench of iqc_front against a behavioural model of the decimator formula

module iqc_front_unit_tb;

  parameter int TAPS = 23;

  localparam int HISTORY = TAPS - 1;
  localparam int PERIOD = 1250;

  // Clocks and the branch clock gate
  logic core_clk = 1'b0;
  logic gated_clk;
  logic gate_enable;
  logic rst;

  always #(PERIOD / 2) core_clk = ~core_clk;

  ICGx2_ASAP7_75t_R u_gate (
    .CLK  (core_clk),
    .ENA  (gate_enable),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

  // DUT
  logic        bi_valid;
  logic        bi_first;
  logic [3:0]  bi_carrier;
  logic [31:0] bi_data;
  logic [15:0] cfg_enable;
  logic [15:0] cfg_enabled_pulse;
  logic        in_wake;
  logic        in_busy;
  logic        hb_busy;
  logic        stat_malformed;
  logic        dec_valid;
  logic [3:0]  dec_carrier;
  logic [3:0]  dec_index;
  logic [15:0] dec_i;
  logic [15:0] dec_q;
  logic        dec_abort;

  iqc_front #(
    .TAPS (TAPS)
  ) dut (
    .core_clk          (core_clk),
    .gated_clk         (gated_clk),
    .rst               (rst),
    .bi_valid          (bi_valid),
    .bi_first          (bi_first),
    .bi_carrier        (bi_carrier),
    .bi_data           (bi_data),
    .cfg_enable        (cfg_enable),
    .cfg_enabled_pulse (cfg_enabled_pulse),
    .in_wake           (in_wake),
    .in_busy           (in_busy),
    .hb_busy           (hb_busy),
    .stat_malformed    (stat_malformed),
    .dec_valid         (dec_valid),
    .dec_carrier       (dec_carrier),
    .dec_index         (dec_index),
    .dec_i             (dec_i),
    .dec_q             (dec_q),
    .dec_abort         (dec_abort)
  );

  // Gate controller: open on wake, busy, a configuration transfer or reset, and closed
  // HOLD_CYCLES after everything went quiet. REGISTERED_GATE takes the activity through a
  // register first, so the gate opens one cycle later. A hold of zero leaves the gate to
  // the busy flags alone.
  parameter bit REGISTERED_GATE = 1'b1;
  parameter int HOLD_CYCLES = 8;

  logic cfg_wake;
  logic activity;
  int   quiet;
  bit   gate_was_open;
  int   gate_closures;

  assign activity    = in_wake | in_busy | hb_busy | cfg_wake;
  assign gate_enable = rst | (REGISTERED_GATE ? (quiet <= HOLD_CYCLES) : (activity | (quiet < HOLD_CYCLES)));

  always_ff @(posedge core_clk) begin
    if (rst | activity) begin
      quiet <= 0;
    end else if (quiet <= HOLD_CYCLES) begin
      quiet <= quiet + 1;
    end
  end

  // Coefficients, straight from the formula's definition
  int h [TAPS];

  initial begin
    for (int k = 0; k < TAPS; k++) begin
      if (k == (TAPS - 1) / 2) begin
        h[k] = 16384;
      end else if (k % 2 == 0) begin
        h[k] = iqc_halfband_pkg::odd_coeff(TAPS, (k < (TAPS - 1) / 2 ? k : TAPS - 1 - k) / 2);
      end else begin
        h[k] = 0;
      end
    end
  end

  function automatic logic [15:0] rail_output(input longint acc);
    longint shifted;
    shifted = (acc + 16384) >>> 15;
    if (shifted > 32767) begin
      return 16'h7FFF;
    end
    if (shifted < -32768) begin
      return 16'h8000;
    end
    return 16'(shifted);
  endfunction

  // Model state: per-carrier history (oldest first) and valid bits, the burst being
  // received, and the queue of expected outputs in burst order
  typedef struct {
    int          carrier;
    bit          malformed;
    int          outputs;
    logic [31:0] value [16];
    longint      last_edge;
    int          phase;
  } item_t;

  logic [31:0] history [16][32];
  bit          history_valid [16];
  item_t       expected [$];

  bit          model_pin_valid;
  bit          model_pin_first;
  logic [3:0]  model_pin_carrier;
  logic [31:0] model_pin_data;
  bit          model_open;
  bit          model_accepted;
  bit          model_stale;
  int          model_carrier;
  int          model_count;
  longint      cycle;
  int          phase;
  int          model_malformed;
  int          dut_malformed;

  // The open burst's item is the newest in the queue; each output is filled in as soon
  // as its last sample has been framed, ahead of the filter
  logic [31:0] model_sequence [64];

  task automatic model_open_burst(input int carrier, input logic [31:0] data);
    item_t item;
    model_open     = 1'b1;
    model_accepted = cfg_enable[carrier];
    model_carrier  = carrier;
    model_count    = 0;
    model_stale    = 1'b0;
    if (!model_accepted) begin
      return;
    end
    for (int n = 0; n < HISTORY; n++) begin
      model_sequence[n] = history_valid[carrier] ? history[carrier][n] : 32'd0;
    end
    item.carrier   = carrier;
    item.malformed = 1'b0;
    item.outputs   = 0;
    item.last_edge = 0;
    item.phase     = phase;
    for (int m = 0; m < 16; m++) begin
      item.value[m] = '0;
    end
    expected.push_back(item);
  endtask

  task automatic model_sample(input logic [31:0] data);
    longint acc_i;
    longint acc_q;
    int     position;
    int     m;
    model_count++;
    if (!model_accepted) begin
      return;
    end
    model_sequence[HISTORY + model_count - 1] = data;
    if (model_count % 2 == 0) begin
      m = model_count / 2 - 1;
      acc_i = 0;
      acc_q = 0;
      for (int k = 0; k < TAPS; k++) begin
        position = HISTORY + 2 * m + 1 - k;
        acc_i += longint'(h[k]) * longint'($signed(model_sequence[position][31:16]));
        acc_q += longint'(h[k]) * longint'($signed(model_sequence[position][15:0]));
      end
      expected[expected.size() - 1].value[m] = {rail_output(acc_i), rail_output(acc_q)};
      expected[expected.size() - 1].outputs  = m + 1;
    end
  endtask

  task automatic model_close(input bit malformed);
    model_open = 1'b0;
    if (!model_accepted) begin
      return;
    end
    if (malformed) begin
      expected[expected.size() - 1].malformed = 1'b1;
      history_valid[model_carrier] = 1'b0;
      model_malformed++;
    end else begin
      expected[expected.size() - 1].last_edge = cycle - 1;
      for (int n = 0; n < HISTORY; n++) begin
        history[model_carrier][n] = model_sequence[32 + n];
      end
      history_valid[model_carrier] = !model_stale;
    end
  endtask

  // Checker state
  bit     in_item;
  int     item_position;
  int     errors;
  int     blocks_checked;
  int     aborts_checked;
  int     partial_skipped;
  int     saturated;
  longint latency_max [8];
  int     fifo_max;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d phase %0d: %s", cycle, phase, message);
    end
  endtask

  task automatic check_sample();
    item_t  head;
    longint latency;
    if (!in_item) begin
      while (expected.size() != 0 && expected[0].malformed &&
             !(expected[0].outputs > 0 && dec_carrier == 4'(expected[0].carrier) &&
               dec_index == 4'd0 && {dec_i, dec_q} == expected[0].value[0])) begin
        void'(expected.pop_front());
        partial_skipped++;
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected sample carrier %0d index %0d", dec_carrier, dec_index));
        return;
      end
      in_item = 1'b1;
      item_position = 0;
    end
    head = expected[0];
    if (dec_carrier != 4'(head.carrier) || dec_index != 4'(item_position)) begin
      fail($sformatf("sample carrier %0d index %0d, expected carrier %0d index %0d",
                     dec_carrier, dec_index, head.carrier, item_position));
    end else if (item_position >= head.outputs) begin
      fail($sformatf("sample %0d of carrier %0d before its input pair (%0d framed)",
                     item_position, head.carrier, head.outputs));
    end else if ({dec_i, dec_q} != head.value[item_position]) begin
      fail($sformatf("carrier %0d index %0d value %h, expected %h",
                     dec_carrier, dec_index, {dec_i, dec_q}, head.value[item_position]));
    end
    if (dec_i == 16'h7FFF || dec_i == 16'h8000 || dec_q == 16'h7FFF || dec_q == 16'h8000) begin
      saturated++;
    end
    item_position++;
    if (!head.malformed && item_position == 16) begin
      latency = cycle - head.last_edge;
      if (latency > latency_max[head.phase]) begin
        latency_max[head.phase] = latency;
      end
      void'(expected.pop_front());
      in_item = 1'b0;
      blocks_checked++;
    end
  endtask

  task automatic check_abort();
    if (!in_item || expected.size() == 0 || !expected[0].malformed ||
        dec_carrier != 4'(expected[0].carrier)) begin
      fail($sformatf("unexpected abort for carrier %0d", dec_carrier));
      return;
    end
    void'(expected.pop_front());
    in_item = 1'b0;
    aborts_checked++;
  endtask

  // One process for checker and model, so that the order within an edge is fixed.
  // dec_* are taken only at edges that the gate lets through.
  always @(posedge core_clk) begin
    int occupancy;
    cycle++;

    if (u_gate.enable_latched) begin
      if (rst) begin
        expected.delete();
        in_item = 1'b0;
      end else begin
        if (dec_valid && dec_abort) begin
          fail("dec_valid and dec_abort together");
        end
        if (dec_valid) begin
          check_sample();
        end
        if (dec_abort) begin
          check_abort();
        end
      end
    end
    if (!rst && stat_malformed) begin
      dut_malformed++;
    end
    if (gate_was_open && !u_gate.enable_latched) begin
      gate_closures++;
    end
    gate_was_open = u_gate.enable_latched;

    occupancy = int'(6'(dut.u_fifo.write_pointer - {dut.u_fifo.read_pointer, 1'b0}));
    if (occupancy > fifo_max) begin
      fifo_max = occupancy;
    end

    // Enable pulses clear the history before a burst in the same edge is framed
    // A burst of that carrier still arriving leaves no usable history either
    for (int c = 0; c < 16; c++) begin
      if (cfg_enabled_pulse[c]) begin
        history_valid[c] = 1'b0;
        if (model_open && model_carrier == c) begin
          model_stale = 1'b1;
        end
      end
    end

    // Framing, on the sample that the pin register took at the previous edge
    if (rst) begin
      model_open = 1'b0;
      for (int c = 0; c < 16; c++) begin
        history_valid[c] = 1'b0;
      end
      model_pin_valid = 1'b0;
    end else begin
      if (model_open && !(model_pin_valid && !model_pin_first && model_pin_carrier == 4'(model_carrier))) begin
        model_close(1'b1);
      end
      if (model_pin_valid && model_pin_first) begin
        model_open_burst(int'(model_pin_carrier), model_pin_data);
        model_sample(model_pin_data);
      end else if (model_open) begin
        model_sample(model_pin_data);
        if (model_count == 32) begin
          model_close(1'b0);
        end
      end
      model_pin_valid   = bi_valid;
      model_pin_first   = bi_first;
      model_pin_carrier = bi_carrier;
      model_pin_data    = bi_data;
    end
  end

  // Stimulus
  int pulse_at;
  int pulse_carrier;
  bit pulse_value;

  // Configuration change applied at a given cycle, with the gate woken two cycles ahead
  always @(negedge core_clk) begin
    cfg_enabled_pulse <= '0;
    if (pulse_at >= 0) begin
      if (cycle == longint'(pulse_at) - 2) begin
        cfg_wake <= 1'b1;
      end
      if (cycle == longint'(pulse_at)) begin
        cfg_enable[pulse_carrier] <= pulse_value;
        if (pulse_value && !cfg_enable[pulse_carrier]) begin
          cfg_enabled_pulse[pulse_carrier] <= 1'b1;
        end
      end
      if (cycle == longint'(pulse_at) + 1) begin
        cfg_wake <= 1'b0;
        pulse_at <= -1;
      end
    end
  end

  // A reset ends at the same negative edge that offers the next sample, so that the
  // sample is taken at the first edge after the reset
  bit release_reset;

  task automatic drive(input bit valid, input bit first, input int carrier, input logic [31:0] data);
    @(negedge core_clk);
    if (release_reset) begin
      rst = 1'b0;
      release_reset = 1'b0;
    end
    bi_valid   = valid;
    bi_first   = first;
    bi_carrier = 4'(carrier);
    bi_data    = data;
  endtask

  // A long idle must let every busy flag fall and the gate close
  task automatic idle(input int cycles);
    repeat (cycles) begin
      drive(1'b0, 1'b0, $urandom_range(15), $urandom);
    end
    if (cycles >= 30 && !rst && (in_busy || hb_busy || u_gate.enable_latched)) begin
      fail("still busy or gated on after a long idle");
    end
  endtask

  // Sample n of a burst: random, or a pattern that drives output 15 to full scale
  function automatic logic [31:0] sample_value(input int pattern, input int n);
    int k;
    int sign;
    if (pattern == 0) begin
      return $urandom;
    end
    k = 31 - n;
    if (k >= TAPS) begin
      return $urandom;
    end
    sign = (h[k] < 0) ? -1 : 1;
    if (h[k] == 0) begin
      return $urandom;
    end
    return sign > 0 ? {16'h7FFF, 16'h8000} : {16'h8000, 16'h7FFF};
  endfunction

  task automatic burst(input int carrier, input int length = 32, input int pattern = 0);
    for (int n = 0; n < length; n++) begin
      drive(1'b1, n == 0, carrier, sample_value(pattern, n));
    end
  endtask

  task automatic set_enable(input int carrier, input bit value, input int delay);
    wait (pulse_at < 0);
    pulse_carrier = carrier;
    pulse_value   = value;
    pulse_at      = int'(cycle) + delay;
  endtask

  task automatic wait_config();
    wait (pulse_at < 0);
    @(negedge core_clk);
  endtask

  function automatic int other_carrier(input int avoid_a, input int avoid_b);
    int c;
    do begin
      c = $urandom_range(15);
    end while (c == avoid_a || c == avoid_b);
    return c;
  endfunction

  // Malformed burst of carrier k after pos samples, of the given kind, followed at once
  // by back-to-back bursts of other carriers
  task automatic malformed_case(input int kind, input int position, input int previous, input int carrier);
    int next;
    burst(previous);
    burst(carrier, position);
    case (kind)
      0: idle(1);
      1: drive(1'b1, 1'b0, (carrier + 1) % 16, $urandom);
      default: ;
    endcase
    for (int b = 0; b < 4; b++) begin
      if (b == 0 && $urandom_range(1) == 0) begin
        next = previous;
      end else begin
        next = other_carrier(carrier, b == 0 ? previous : -1);
      end
      burst(next);
    end
  endtask

  task automatic reset_for(input int cycles);
    @(negedge core_clk);
    rst = 1'b1;
    repeat (cycles - 1) begin
      drive(1'b0, 1'b0, 0, 32'd0);
    end
    release_reset = 1'b1;
  endtask

  initial begin
    int c;
    int d;
    rst = 1'b1;
    bi_valid = 1'b0;
    bi_first = 1'b0;
    bi_carrier = '0;
    bi_data = '0;
    cfg_enable = '0;
    cfg_enabled_pulse = '0;
    cfg_wake = 1'b0;
    pulse_at = -1;
    for (int p = 0; p < 8; p++) begin
      latency_max[p] = 0;
    end

    // Reset at its minimum length, then enable every carrier
    phase = 0;
    repeat (32) @(negedge core_clk);
    rst = 1'b0;
    for (int k = 0; k < 16; k++) begin
      set_enable(k, 1'b1, 3);
      wait_config();
    end
    idle(20);

    // Back-to-back bursts of one carrier, two alternating carriers, all sixteen
    phase = 1;
    repeat (6) burst(3);
    repeat (4) begin
      burst(5);
      burst(9);
    end
    repeat (3) begin
      for (int k = 0; k < 16; k++) begin
        burst(k);
      end
    end
    repeat (8) burst($urandom_range(15), 32, 1);
    idle(30);

    // Random carriers with random gaps, some long enough for the gate to close, and
    // now and then a short or malformed burst
    phase = 2;
    repeat (400) begin
      c = $urandom_range(15);
      if ($urandom_range(7) == 0) begin
        burst(c, $urandom_range(1, 31));
        if ($urandom_range(1) == 0) begin
          drive(1'b1, 1'b0, (c + 1) % 16, $urandom);
        end
      end else begin
        burst(c, 32, $urandom_range(9) == 0 ? 1 : 0);
      end
      case ($urandom_range(9))
        0, 1, 2, 3, 4: ;
        5, 6: idle($urandom_range(1, 3));
        7, 8: idle($urandom_range(4, 20));
        default: idle($urandom_range(21, 80));
      endcase
    end
    idle(30);

    // Each malformed kind at every position, followed by back-to-back bursts
    phase = 3;
    for (int kind = 0; kind < 3; kind++) begin
      for (int position = 1; position < 32; position++) begin
        c = $urandom_range(15);
        malformed_case(kind, position, other_carrier(c, -1), c);
        if ($urandom_range(3) == 0) begin
          idle($urandom_range(1, 40));
        end
      end
    end
    // the same carrier as the previous burst, and malformed bursts back to back
    for (int position = 1; position < 32; position += 3) begin
      c = $urandom_range(15);
      burst(c);
      burst(c, position);
      burst(c, $urandom_range(1, 31));
      burst(other_carrier(c, -1));
      burst(c);
    end
    // very short bursts that arrive while the filter is idle, of the live carrier and of
    // another one
    for (int length = 1; length <= 4; length++) begin
      for (int kind = 0; kind < 4; kind++) begin
        c = $urandom_range(15);
        burst(c);
        idle(20);
        d = (kind < 2) ? c : other_carrier(c, -1);
        burst(d, length);
        if (kind % 2 == 1) begin
          drive(1'b1, 1'b0, (d + 1) % 16, $urandom);
        end
        idle(20);
        burst(d);
        burst(c);
        idle(20);
      end
    end
    // a 33rd sample, strays and a disabled carrier's malformed burst
    burst(2, 33);
    drive(1'b1, 1'b0, 2, $urandom);
    burst(4);
    set_enable(6, 1'b0, 1);
    wait_config();
    burst(6, 10);
    burst(7);
    burst(6);
    set_enable(6, 1'b1, 1);
    wait_config();
    burst(6);
    idle(30);

    // Re-enable of the carrier held in the filter gives a zero history
    phase = 4;
    for (int trial = 0; trial < 4; trial++) begin
      c = $urandom_range(15);
      burst(c);
      set_enable(c, 1'b0, 2);
      wait_config();
      idle(trial == 0 ? 40 : 2);
      if (trial == 2) begin
        burst(c);
      end
      set_enable(c, 1'b1, 2);
      wait_config();
      burst(c);
      burst(c);
      idle(20);
    end

    // Enable pulses around the next burst's load and the write-back that follows
    phase = 5;
    for (int delay = 0; delay < 44; delay++) begin
      c = $urandom_range(15);
      d = other_carrier(c, -1);
      burst(c);
      set_enable(c, 1'b0, 1);
      wait_config();
      set_enable(c, 1'b1, delay + 3);
      burst(d);
      burst(other_carrier(c, d));
      wait_config();
      burst(c);
      burst(d);
      if (delay % 4 == 0) begin
        idle(30);
      end
    end
    // A carrier disabled and enabled again while its own burst is in flight: the
    // burst is filtered as accepted, and the next one starts from zero
    for (int delay = 0; delay < 40; delay += 2) begin
      c = $urandom_range(15);
      d = (delay % 4 == 0) ? c : other_carrier(c, -1);
      burst(d);
      fork
        burst(c);
        begin
          repeat (delay) @(negedge core_clk);
          set_enable(c, 1'b0, 1);
          wait_config();
          set_enable(c, 1'b1, 1);
          wait_config();
        end
      join
      burst(c);
      burst(other_carrier(c, -1));
      burst(c);
    end
    idle(30);

    // Reset in mid-traffic, with a burst in the first cycle after it
    phase = 6;
    for (int trial = 0; trial < 6; trial++) begin
      fork
        begin
          repeat (6) burst($urandom_range(15));
        end
        begin
          repeat ($urandom_range(20, 150)) @(negedge core_clk);
          rst = 1'b1;
          repeat ($urandom_range(31, 39)) @(negedge core_clk);
          release_reset = 1'b1;
        end
      join_any
      wait (release_reset == 1'b1);
      disable fork;
      burst($urandom_range(15));
      burst($urandom_range(15));
      idle($urandom_range(1, 30));
    end
    reset_for(32);
    for (int k = 0; k < 16; k += 3) begin
      burst(k);
    end
    idle(40);

    // Long run of full-rate traffic in random order
    phase = 7;
    repeat (200) begin
      burst($urandom_range(15));
    end
    idle(60);

    // Results
    if (expected.size() != 0) begin
      foreach (expected[n]) begin
        if (!expected[n].malformed) begin
          fail($sformatf("block of carrier %0d never came out", expected[n].carrier));
        end
      end
    end
    if (in_busy || hb_busy) begin
      fail("busy after traffic stopped");
    end
    if (gate_enable) begin
      fail("gate still open after traffic stopped");
    end
    if (fifo_max > 32) begin
      fail($sformatf("burst FIFO held %0d samples", fifo_max));
    end
    if (dut_malformed != model_malformed) begin
      fail($sformatf("%0d malformed pulses, expected %0d", dut_malformed, model_malformed));
    end
    $display("TAPS %0d: %0d blocks, %0d aborts, %0d partial bursts without output, %0d saturated samples",
             TAPS, blocks_checked, aborts_checked, partial_skipped, saturated);
    $display("TAPS %0d: %0d malformed bursts, %0d gate closures, FIFO peak %0d samples",
             TAPS, model_malformed, gate_closures, fifo_max);
    for (int p = 1; p < 8; p++) begin
      $display("TAPS %0d: phase %0d latency to dec_index 15 taken: %0d cycles", TAPS, p, latency_max[p]);
    end
    if (errors == 0) begin
      $display("PASS iqc_front TAPS %0d registered gate %0d hold %0d", TAPS, REGISTERED_GATE, HOLD_CYCLES);
    end else begin
      $display("FAIL iqc_front TAPS %0d registered gate %0d hold %0d: %0d errors", TAPS, REGISTERED_GATE, HOLD_CYCLES, errors);
    end
    $finish;
  end

endmodule
