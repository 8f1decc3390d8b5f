`timescale 1ns / 1ps

// Core and ring resets started in every core cycle of a configuration transfer, on one iqc_branch
module iqc_branch_reset_step_tb;

  import iqc_tb_pkg::*;
  import iqc_reset_step_pkg::*;

  localparam int ERROR_LIMIT = 20;

  // The partition's node is hop 0 and the last node of its ring, so a refused flit leaves it
  // with hop count 15.
  localparam int TARGET_HOP = 0;
  localparam int REFUSED_HOP = 15;
  localparam int RING_NODES = 1;

  // Ports
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic bi_valid;
  logic bi_first;
  logic [3:0] bi_carrier;
  logic [31:0] bi_data;
  logic bo_valid;
  logic bo_ready;
  logic bo_last;
  logic [3:0] bo_carrier;
  logic [63:0] bo_data;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  iqc_branch dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .bi_valid       (bi_valid),
    .bi_first       (bi_first),
    .bi_carrier     (bi_carrier),
    .bi_data        (bi_data),
    .bo_valid       (bo_valid),
    .bo_ready       (bo_ready),
    .bo_last        (bo_last),
    .bo_carrier     (bo_carrier),
    .bo_data        (bo_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run control
  int seed;
  real period_ns;
  real ring_phase_ns;
  int steps;
  int skip_step;
  int error_count;
  longint watchdog_cycles;
  iqc_random rng;
  iqc_clock_times clocks;

  logic started = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;
  logic [2:0] core_seen = 3'b000;
  logic [2:0] ring_seen = 3'b000;
  logic [2:0] core_pin_history = 3'b111;
  logic [2:0] ring_pin_history = 3'b111;

  // Model and scoreboard
  iqc_scoreboard board;
  iqc_branch_model model;

  // Crossing model on the port values, and the undisturbed copy that measures a transfer
  iqc_gate_model crossing = new;
  iqc_transfer_span span = new;
  logic word_last_moved = 1'b0;

  // Cycle counts
  iqc_cycle_count count [KINDS];
  int refused_writes;
  int writes_lost;
  int writes_back_in_reset;

  // Branch input
  sample_t stimulus [$];
  sample_t driven;

  // Output monitor
  int word_index;
  block_t block_words;
  logic [3:0] block_carrier;
  logic offered;
  logic [63:0] offered_data;
  logic [3:0] offered_carrier;
  logic offered_last;
  longint blocks_seen;

  // Ring driver and monitor
  logic [32:0] ring_send [$];
  logic [31:0] ring_received [$];

  // Ring registers as written
  logic [15:0] scratch;
  logic [15:0] enable_register;
  logic [7:0] profile_register [CARRIERS];

  // Traffic carriers, and the carrier whose enable the swept write flips
  int carriers [$];
  int write_carrier;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $error("cycle %0d: %s", cycle, message);
    end
    if (error_count == ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors, stopped)", error_count);
      $finish;
    end
  endfunction

  task automatic core_cycles(input int count_cycles);
    repeat (count_cycles) @(posedge core_clk);
  endtask

  task automatic ring_cycles(input int count_cycles);
    repeat (count_cycles) @(posedge ring_clk);
  endtask

  task automatic wait_until(input real t);
    if (t > $realtime) begin
      #((t - $realtime) * 1ns);
    end
  endtask

  // Ring access
  task automatic ring_batch(input logic [31:0] flits [$], output logic [31:0] replies [$]);
    int guard;
    ring_received.delete();
    foreach (flits[i]) begin
      ring_send.push_back({1'b1, flits[i]});
    end
    guard = 0;
    while (ring_received.size() < flits.size() && guard < 40 + 2 * flits.size()) begin
      @(posedge ring_clk);
      guard++;
    end
    ring_cycles(2);
    if (ring_received.size() != flits.size()) begin
      fail($sformatf("ring returned %0d flits for %0d sent", ring_received.size(), flits.size()));
    end
    replies = ring_received;
    ring_received.delete();
    while (replies.size() < flits.size()) begin
      replies.push_back(32'd0);
    end
  endtask

  function automatic logic performed(input logic [31:0] request, input logic [31:0] reply, input logic same_data);
    if (!reply[30] || reply[29:26] != 4'd0 || reply[31] != request[31] || reply[25:16] != request[25:16]) begin
      return 1'b0;
    end
    return !same_data || reply[15:0] == request[15:0];
  endfunction

  function automatic logic refused(input logic [31:0] request, input logic [31:0] reply);
    return !reply[30] && reply[29:26] == 4'(REFUSED_HOP) && reply[31] == request[31] &&
           reply[25:16] == request[25:16] && reply[15:0] == request[15:0];
  endfunction

  task automatic write_registers(input logic [9:0] addresses [$], input logic [15:0] values [$]);
    logic [31:0] flits [$];
    logic [31:0] replies [$];
    foreach (addresses[i]) begin
      flits.push_back(make_flit(1'b1, TARGET_HOP, addresses[i], values[i]));
    end
    ring_batch(flits, replies);
    foreach (flits[i]) begin
      if (!performed(flits[i], replies[i], 1'b1)) begin
        fail($sformatf("write %h came back as %h", flits[i], replies[i]));
      end
    end
  endtask

  task automatic write_config();
    logic [9:0] addresses [$];
    logic [15:0] values [$];
    addresses.push_back(REG_CARRIER_ENABLE);
    values.push_back(enable_register);
    for (int c = 0; c < CARRIERS; c++) begin
      addresses.push_back(REG_PROFILE + 10'(c));
      values.push_back({8'd0, profile_register[c]});
    end
    write_registers(addresses, values);
  endtask

  // Every configuration register, SCRATCH and NODE_ID read back
  task automatic check_registers(input string when);
    logic [31:0] flits [$];
    logic [31:0] replies [$];
    logic [15:0] expected [$];
    flits.push_back(make_flit(1'b0, TARGET_HOP, REG_NODE_ID, 16'd0));
    expected.push_back(BRANCH_NODE_ID);
    flits.push_back(make_flit(1'b0, TARGET_HOP, REG_SCRATCH, 16'd0));
    expected.push_back(scratch);
    flits.push_back(make_flit(1'b0, TARGET_HOP, REG_CARRIER_ENABLE, 16'd0));
    expected.push_back(enable_register);
    for (int c = 0; c < CARRIERS; c++) begin
      flits.push_back(make_flit(1'b0, TARGET_HOP, REG_PROFILE + 10'(c), 16'd0));
      expected.push_back({8'd0, profile_register[c]});
    end
    ring_batch(flits, replies);
    foreach (flits[i]) begin
      if (!performed(flits[i], replies[i], 1'b0) || replies[i][15:0] != expected[i]) begin
        fail($sformatf("%s: read of register %h came back as %h, expected data %h", when, flits[i][25:16],
                       replies[i], expected[i]));
      end
    end
  endtask

  task automatic wait_config_idle();
    logic [31:0] flits [$];
    logic [31:0] replies [$];
    int attempts;
    flits.push_back(make_flit(1'b0, TARGET_HOP, REG_CONFIG_BUSY, 16'd0));
    attempts = 0;
    replies.push_back(32'd1);
    while ((!replies[0][30] || replies[0][0]) && attempts < 40) begin
      ring_batch(flits, replies);
      attempts++;
    end
    if (!replies[0][30] || replies[0][0]) begin
      fail("CONFIG_BUSY did not return to zero");
    end
  endtask

  task automatic configure();
    write_config();
    wait_config_idle();
    model.configure(enable_register, profile_register);
  endtask

  task automatic check_status();
    logic [31:0] flits [$];
    logic [31:0] replies [$];
    ring_cycles(8);
    flits.push_back(make_flit(1'b0, TARGET_HOP, REG_STATUS_MALFORMED, 16'd0));
    flits.push_back(make_flit(1'b0, TARGET_HOP, REG_STATUS_DROPPED, 16'd0));
    ring_batch(flits, replies);
    if (!replies[0][30] || replies[0][15:0] != 16'(model.malformed)) begin
      fail($sformatf("STATUS_MALFORMED reply %h, expected %0d", replies[0], model.malformed));
    end
    if (!replies[1][30] || replies[1][15:0] != 16'(board.skipped_total)) begin
      fail($sformatf("STATUS_DROPPED reply %h, expected %0d", replies[1], board.skipped_total));
    end
  endtask

  function automatic void clear_ring_registers();
    scratch = 16'd0;
    enable_register = 16'd0;
    for (int c = 0; c < CARRIERS; c++) begin
      profile_register[c] = 8'd0;
    end
  endfunction

  function automatic void draw_profiles();
    for (int c = 0; c < CARRIERS; c++) begin
      profile_register[c] = 8'(rng.below(256));
    end
  endfunction

  // Traffic
  function automatic void push_burst(input int carrier, input int length);
    sample_t sample;
    int amplitude;
    amplitude = rng.range(4, 15);
    for (int n = 0; n < length; n++) begin
      sample.valid = 1'b1;
      sample.first = (n == 0);
      sample.carrier = 4'(carrier);
      sample.data = {16'(rng.range(-(1 << amplitude), (1 << amplitude) - 1)),
                     16'(rng.range(-(1 << amplitude), (1 << amplitude) - 1))};
      stimulus.push_back(sample);
    end
  endfunction

  function automatic void push_idle(input int length);
    for (int n = 0; n < length; n++) begin
      stimulus.push_back(IDLE_SAMPLE);
    end
  endfunction

  // Bursts back to back, ending at least two core edges before time t
  function automatic void push_traffic_until(input real t);
    int room;
    int bursts;
    room = int'(clocks.core_edges_until(t) - clocks.core_edges_until($realtime)) - stimulus.size() - 2;
    bursts = (room > 0) ? room / BURST : 0;
    if (bursts == 0) begin
      return;
    end
    push_idle(room - bursts * BURST);
    for (int i = 0; i < bursts; i++) begin
      push_burst(carriers[i % carriers.size()], BURST);
    end
  endfunction

  task automatic wait_inputs_sent();
    while (stimulus.size() > 0) begin
      @(posedge core_clk);
    end
    core_cycles(2);
  endtask

  task automatic drain();
    int guard;
    wait_inputs_sent();
    guard = 0;
    while (board.pending() > 0 && guard < 2000) begin
      core_cycles(8);
      guard += 8;
    end
    for (int c = 0; c < CARRIERS; c++) begin
      if (board.expected[c].size() > 0) begin
        fail($sformatf("carrier %0d: %0d blocks never came out (first serial %0d)", c, board.expected[c].size(),
                       board.expected[c][0].serial));
      end
    end
    core_cycles(64);
  endtask

  // One burst of every enabled carrier, checked against the model
  task automatic traffic_round();
    for (int c = 0; c < CARRIERS; c++) begin
      if (enable_register[c]) begin
        push_burst(c, BURST);
      end
    end
    drain();
  endtask

  // Launch edge: a ring falling edge in a fixed window of core phase, so that every start of
  // the sweep falls in the cycle after the one before. With the two clocks at a whole ratio
  // every edge has the same phase, and after a few tries any edge clear of the core edges will do.
  task automatic select_launch(output real launch_ns);
    real delay_ns;
    int tries;
    delay_ns = RING_PERIOD_NS * real'(TARGET_HOP) + START_AFTER_NS;
    tries = 0;
    forever begin
      @(posedge ring_clk);
      launch_ns = $realtime + RING_PERIOD_NS * 0.5;
      if (clocks.launch_in_window(launch_ns, delay_ns)) begin
        return;
      end
      tries++;
      if (tries >= 8 && clocks.launch_clear(launch_ns, delay_ns)) begin
        return;
      end
      if (tries >= 32) begin
        fail("no ring edge keeps the launch, the reset start and its release clear of the core edges");
        return;
      end
    end
  endtask

  // The sweep rests on the clock ratio, so the period actually simulated is measured
  task automatic check_period();
    real first_rise;
    @(posedge core_clk);
    first_rise = $realtime;
    @(posedge core_clk);
    if ($realtime - first_rise > period_ns + 0.0001 || $realtime - first_rise < period_ns - 0.0001) begin
      fail($sformatf("core_clk runs at %.4f ns, not %.4f ns", $realtime - first_rise, period_ns));
    end
  endtask

  // Power-on: both resets together at the minimum length
  task automatic power_on();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clear_ring_registers();
    core_cycles(1);
    #(period_ns * 0.25 * 1ns);
    #(RESET_NS * 1ns);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_cycles(4);
    ring_cycles(4);
    wait_config_idle();
  endtask

  function automatic int arrival_cycle_of(input real launch_ns);
    return int'(clocks.core_edges_until(launch_ns + RING_PERIOD_NS * real'(TARGET_HOP) + START_AFTER_NS)
                - clocks.core_edges_until(launch_ns));
  endfunction

  // A write with no reset gives the span that the sweep must cover
  task automatic measure_transfer(output int arrival_cycle, output int end_cycle);
    real launch_ns;
    logic [31:0] flit;
    push_traffic_until($realtime + 64.0 * period_ns);
    select_launch(launch_ns);
    enable_register[write_carrier] = ~enable_register[write_carrier];
    flit = make_flit(1'b1, TARGET_HOP, REG_CARRIER_ENABLE, enable_register);
    ring_received.delete();
    ring_send.push_back({1'b1, flit});
    wait_until(launch_ns);
    span.start(crossing, cycle);
    arrival_cycle = arrival_cycle_of(launch_ns);
    ring_cycles(RING_NODES + 12);
    if (ring_received.size() != 1 || !performed(flit, ring_received[0], 1'b1)) begin
      fail("the write of the undisturbed transfer did not come back performed");
    end
    ring_received.delete();
    if (!span.finished) begin
      fail("the undisturbed transfer did not finish");
    end
    end_cycle = span.end_cycle;
    wait_config_idle();
    model.set_enable(enable_register);
    check_registers("after the undisturbed transfer");
    drain();
    traffic_round();
  endtask

  // The registers and the core's table after the reset, then a following write and read-back
  task automatic recover(input string when);
    logic [9:0] addresses [$];
    logic [15:0] values [$];
    wait_config_idle();
    model.configure(enable_register, profile_register);
    check_registers(when);
    traffic_round();

    enable_register[write_carrier] = ~enable_register[write_carrier];
    profile_register[write_carrier] = 8'(rng.below(256));
    scratch = 16'(rng.below(65536));
    addresses.push_back(REG_CARRIER_ENABLE);
    values.push_back(enable_register);
    addresses.push_back(REG_PROFILE + 10'(write_carrier));
    values.push_back({8'd0, profile_register[write_carrier]});
    addresses.push_back(REG_SCRATCH);
    values.push_back(scratch);
    write_registers(addresses, values);
    wait_config_idle();
    model.configure(enable_register, profile_register);
    check_registers({when, ", after the following write"});
    traffic_round();
  endtask

  // One step of the sweep
  task automatic run_step(input int kind, input int k);
    real launch_ns;
    real start_ns;
    real perform_ns;
    real release_ns;
    real probe_ns;
    logic [15:0] old_enable;
    logic [31:0] write_flit;
    logic [31:0] probe_flit;
    logic [31:0] ignored_flit;
    logic [31:0] first_flit;
    longint launch_edges;
    int start_cycle;
    int arrival_cycle;
    int write_replies;
    int probe_replies;
    int first_replies;
    logic write_done;

    // Traffic up to the launch
    push_burst(carriers[0], BURST);
    push_burst(carriers[1 % carriers.size()], BURST);
    while (stimulus.size() > 16) begin
      @(posedge core_clk);
    end

    // Launch and reset start
    select_launch(launch_ns);
    old_enable = enable_register;
    write_flit = make_flit(1'b1, TARGET_HOP, REG_CARRIER_ENABLE, old_enable ^ (16'd1 << write_carrier));
    ring_received.delete();
    ring_send.push_back({1'b1, write_flit});
    perform_ns = launch_ns + RING_PERIOD_NS * (0.5 + real'(TARGET_HOP));
    start_ns = launch_ns + RING_PERIOD_NS * real'(TARGET_HOP) + real'(k) * period_ns + START_AFTER_NS;
    release_ns = start_ns + RESET_NS;
    push_traffic_until(start_ns);

    wait_until(launch_ns);
    launch_edges = cycle;
    span.start(crossing, launch_edges);
    arrival_cycle = arrival_cycle_of(launch_ns);

    // Probes into the reset. A core reset is seen by the node on the ring clock, so the read is
    // placed at the first ring edge more than two ring cycles after the core logic entered reset.
    // A ring reset is probed at the third ring edge that samples the pin low.
    probe_flit = make_flit(1'b0, TARGET_HOP, REG_NODE_ID, 16'd0);
    if (kind == KIND_CORE) begin
      probe_ns = clocks.ring_rise_after(clocks.core_rise_after(start_ns, 2) + 2.0 * RING_PERIOD_NS, 1);
      probe_ns = probe_ns - RING_PERIOD_NS * real'(TARGET_HOP);
    end else begin
      probe_ns = clocks.ring_rise_after(start_ns, 3);
    end
    fork
      begin
        wait_until(probe_ns - RING_PERIOD_NS);
        ring_send.push_back({1'b1, probe_flit});
      end
    join_none

    wait_until(start_ns);
    start_cycle = int'(cycle - launch_edges);
    if (start_cycle != int'(clocks.core_edges_until(start_ns) - clocks.core_edges_until(launch_ns))) begin
      fail($sformatf("step %0d: the start fell in cycle %0d by the counter but not by the clock times", k,
                     start_cycle));
    end
    count[kind].record(start_cycle);
    if (kind == KIND_CORE) begin
      core_rst_n = 1'b0;
    end else begin
      ring_rst_n = 1'b0;
      clear_ring_registers();
    end

    // Samples while the core logic is in reset must give no block. At 1.25 ns the reset lasts
    // only 32 cycles, so the burst is cut short to end before the release.
    if (kind == KIND_CORE) begin
      wait_until(clocks.core_rise_after(start_ns, 2) + period_ns * 0.25);
      stimulus.delete();
      push_burst(carriers[0], (RESET_NS / period_ns - 7.0 >= real'(BURST)) ? BURST : int'(RESET_NS / period_ns) - 7);
    end

    wait_until(release_ns);
    if (kind == KIND_CORE) begin
      core_rst_n = 1'b1;

      // A burst sampled at the third edge after the release finds every carrier disabled
      wait_until(clocks.core_rise_after(release_ns, 2) + period_ns * 0.25);
      if (stimulus.size() > 0) begin
        fail("the samples sent during the core reset ran past its end");
        stimulus.delete();
      end
      push_burst(carriers[0], BURST);
      core_cycles(BURST + 16);
    end else begin
      ring_rst_n = 1'b1;

      // A flit sampled at the second edge after the release is ignored, one at the third is taken
      ignored_flit = make_flit(1'b1, TARGET_HOP, REG_SCRATCH, 16'hA5A5 ^ 16'(k));
      first_flit = make_flit(1'b0, TARGET_HOP, REG_SCRATCH, 16'd0);
      wait_until(clocks.ring_rise_after(release_ns, 1));
      ring_send.push_back({1'b1, ignored_flit});
      ring_send.push_back({1'b1, first_flit});
    end
    ring_cycles(RING_NODES + 12);

    // Replies
    write_replies = 0;
    probe_replies = 0;
    first_replies = 0;
    write_done = 1'b0;
    foreach (ring_received[i]) begin
      if (ring_received[i][31] && ring_received[i][25:16] == REG_CARRIER_ENABLE) begin
        write_replies++;
        if (performed(write_flit, ring_received[i], 1'b1)) begin
          write_done = 1'b1;
        end else if (kind == KIND_CORE && refused(write_flit, ring_received[i]) && start_ns < perform_ns) begin
          refused_writes++;
        end else begin
          fail($sformatf("%s step %0d: the write came back as %h", kind_name(kind), k, ring_received[i]));
        end
      end else if (!ring_received[i][31] && ring_received[i][25:16] == REG_NODE_ID) begin
        probe_replies++;
        if (kind == KIND_RING) begin
          fail($sformatf("ring step %0d: a read sampled during the ring reset came back as %h", k,
                         ring_received[i]));
        end else if (!refused(probe_flit, ring_received[i])) begin
          fail($sformatf("core step %0d: a read during the core reset came back as %h, not refused", k,
                         ring_received[i]));
        end
      end else if (kind == KIND_RING && !ring_received[i][31] && ring_received[i][25:16] == REG_SCRATCH) begin
        first_replies++;
        if (!performed(first_flit, ring_received[i], 1'b0) || ring_received[i][15:0] != 16'd0) begin
          fail($sformatf("ring step %0d: the read at the third edge after the reset came back as %h", k,
                         ring_received[i]));
        end
      end else begin
        fail($sformatf("%s step %0d: unexpected flit %h", kind_name(kind), k, ring_received[i]));
      end
    end
    ring_received.delete();
    if (kind == KIND_CORE) begin
      if (write_replies != 1) begin
        fail($sformatf("core step %0d: %0d replies to the write", k, write_replies));
      end
      if (probe_replies != 1) begin
        fail($sformatf("core step %0d: %0d replies to the read during the core reset", k, probe_replies));
      end
      if (write_done) begin
        enable_register = write_flit[15:0];
      end
    end else begin
      if (write_replies > 1) begin
        fail($sformatf("ring step %0d: %0d replies to the write", k, write_replies));
      end else if (write_replies == 0) begin
        writes_lost++;
      end else if (perform_ns > start_ns) begin
        writes_back_in_reset++;
      end
      if (first_replies != 1) begin
        fail($sformatf("ring step %0d: %0d replies to the read at the third edge after the reset", k, first_replies));
      end
    end

    // Span of the transfer
    if (!span.finished) begin
      fail($sformatf("%s step %0d: the undisturbed copy of the transfer did not finish", kind_name(kind), k));
    end else begin
      count[kind].cover_span(arrival_cycle, span.end_cycle);
    end

    // Outcome, a following write and read-back, and traffic
    if (kind == KIND_CORE) begin
      recover($sformatf("core step %0d", k));
    end else begin
      wait_config_idle();
      model.configure(enable_register, profile_register);
      check_registers($sformatf("ring step %0d, defaults", k));
      push_burst(carriers[0], BURST);
      drain();
      for (int i = 0; i < carriers.size(); i++) begin
        enable_register[carriers[i]] = 1'b1;
      end
      draw_profiles();
      configure();
      recover($sformatf("ring step %0d", k));
    end
  endtask

  // Clocks
  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    period_ns = 1.016;
    seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    ring_phase_ns = 0.337 + 0.583 * real'(seed % 16);
    clocks = new(period_ns, ring_phase_ns);
    fork
      forever begin
        #(period_ns * 0.5 * 1ns);
        core_clk = ~core_clk;
      end
      begin
        #(ring_phase_ns * 1ns);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD_NS * 0.5 * 1ns);
          ring_clk = 1'b0;
          #(RING_PERIOD_NS * 0.5 * 1ns);
        end
      end
    join_none
  end

  // Core edge: models, and the port's reset window. A port takes a transfer from the third
  // edge at which its reset is seen released.
  always @(posedge core_clk) begin
    if (started) begin
      cycle = cycle + 1;
      if (!core_rst_n && core_seen[0]) begin
        model.reset();
      end
      if (core_rst_n && (&core_seen[1:0])) begin
        model.now = cycle;
        model.step(driven);
      end
      core_seen = {core_seen[1:0], core_rst_n};
      core_pin_history = {core_pin_history[1:0], core_rst_n};
      crossing.core_edge(driven, core_rst_n, word_last_moved);
      span.core_edge(driven, word_last_moved, cycle);
    end
  end

  // Branch inputs and bo_ready change on the falling edge, where the output is also taken
  always @(negedge core_clk) begin
    if (started) begin
      if (stimulus.size() > 0) begin
        driven = stimulus.pop_front();
      end else begin
        driven = IDLE_SAMPLE;
      end
      bi_valid = driven.valid;
      bi_first = driven.first;
      bi_carrier = driven.carrier;
      bi_data = driven.data;
      bo_ready = 1'b1;
      word_last_moved = bo_valid && bo_last;
      take_output();
    end
  end

  // The two-stage synchronizer puts the core logic in reset from the third edge that samples
  // the pin low to the second that samples it high, and no word may be offered then.
  function automatic void take_output();
    if (!core_pin_history[2]) begin
      if (bo_valid !== 1'b0) begin
        fail($sformatf("bo_valid is %b while the core logic is in reset", bo_valid));
      end
    end
    if (!core_rst_n || !(&core_seen)) begin
      word_index = 0;
      offered = 1'b0;
      return;
    end
    if (offered && (!bo_valid || bo_data != offered_data || bo_carrier != offered_carrier ||
                    bo_last != offered_last)) begin
      fail("a word on bo_* changed before it moved");
    end
    offered = 1'b0;
    if (bo_valid === 1'b1) begin
      if (word_index > 0 && bo_carrier != block_carrier) begin
        fail($sformatf("bo_carrier changed from %0d to %0d inside a block", block_carrier, bo_carrier));
      end
      if (bo_last != (word_index == 4)) begin
        fail($sformatf("word %0d of a block has bo_last %b", word_index, bo_last));
      end
      block_carrier = bo_carrier;
      block_words[64 * word_index +: 64] = bo_data;
      if (word_index == 4) begin
        word_index = 0;
        blocks_seen++;
        if (!board.check_block(int'(block_carrier), block_words)) begin
          fail(board.last_error);
        end
      end else begin
        word_index++;
      end
    end else if (bo_valid !== 1'b0) begin
      fail($sformatf("bo_valid is %b", bo_valid));
    end
  endfunction

  // Ring edge
  always @(posedge ring_clk) begin
    if (started) begin
      ring_cycle = ring_cycle + 1;
      ring_seen = {ring_seen[1:0], ring_rst_n};
      ring_pin_history = {ring_pin_history[1:0], ring_rst_n};
      crossing.ring_edge(ring_in_valid, ring_in_data, ring_rst_n);
      span.ring_edge(ring_in_valid, ring_in_data, cycle);
    end
  end

  // Flits change on the falling edge of ring_clk, where the returning ones are taken
  always @(negedge ring_clk) begin
    logic [32:0] entry;
    if (started) begin
      if (!ring_pin_history[2] && ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid is %b while the ring logic is in reset", ring_out_valid));
      end
      if (ring_out_valid === 1'b1) begin
        ring_received.push_back(ring_out_data);
      end else if (ring_out_valid !== 1'b0 && (&ring_seen)) begin
        fail($sformatf("ring_out_valid is %b", ring_out_valid));
      end
      entry = '0;
      if (ring_send.size() > 0) begin
        entry = ring_send.pop_front();
      end
      ring_in_valid = entry[32];
      ring_in_data = entry[31:0];
    end
  end

  // Watchdog
  initial begin
    watchdog_cycles = 2000000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    #(1ns);
    while (cycle < watchdog_cycles) begin
      @(posedge core_clk);
    end
    $error("watchdog: %0d cycles", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin
    int arrival_cycle;
    int end_cycle;
    int missing;
    error_count = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bo_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 32'd0;
    bi_valid = 1'b0;
    bi_first = 1'b0;
    bi_carrier = 4'd0;
    bi_data = 32'd0;
    driven = IDLE_SAMPLE;
    word_index = 0;
    offered = 1'b0;
    blocks_seen = 0;
    refused_writes = 0;
    writes_lost = 0;
    writes_back_in_reset = 0;
    steps = 0;
    skip_step = -1;
    void'($value$plusargs("steps=%d", steps));
    void'($value$plusargs("skip=%d", skip_step));
    #(0.001 * 1ns);
    rng = new(seed);
    board = new("branch");
    model = new(board);
    for (int kind = 0; kind < KINDS; kind++) begin
      count[kind] = new(kind_name(kind));
    end
    carriers.push_back(0);
    carriers.push_back(1);
    write_carrier = 7;
    started = 1'b1;

    check_period();
    power_on();
    for (int i = 0; i < carriers.size(); i++) begin
      enable_register[carriers[i]] = 1'b1;
    end
    draw_profiles();
    configure();
    check_registers("after power-on");
    traffic_round();

    measure_transfer(arrival_cycle, end_cycle);
    if (steps == 0) begin
      steps = end_cycle - arrival_cycle + 1 + int'($ceil(RING_PERIOD_NS / period_ns));
    end
    $display("RESET_STEP period %.3f ns: an undisturbed transfer runs from cycle %0d to cycle %0d after its %s",
             period_ns, arrival_cycle, end_cycle, "launch edge");
    $display("RESET_STEP %0d steps of %.3f ns for each kind%s", steps, period_ns,
             (skip_step >= 0) ? $sformatf(", step %0d left out", skip_step) : "");

    for (int kind = 0; kind < KINDS; kind++) begin
      for (int k = 0; k < steps; k++) begin
        if (k != skip_step) begin
          run_step(kind, k);
        end
      end
      check_status();
    end

    core_cycles(50);
    missing = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      if (count[kind].report() > 0) begin
        missing++;
        $error("RESET_STEP %s: some core cycles of the transfer got no reset start", kind_name(kind));
      end
    end
    $display("RESET_STEP outcomes: %0d swept writes refused in the core resets; in the ring resets %0d %s %0d %s",
             refused_writes, writes_lost, "replies lost and", writes_back_in_reset,
             "performed replies to a write sampled with ring_rst_n low");
    $display("reset step: %0d cycles, %0d blocks, %0d errors", cycle, blocks_seen, error_count);
    if (error_count == 0 && missing == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
