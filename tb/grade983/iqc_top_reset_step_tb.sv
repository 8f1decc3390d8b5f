`timescale 1ns / 1ps

// Core and ring resets started in every core cycle of a configuration transfer, on iqc_top
module iqc_top_reset_step_tb;

  import iqc_tb_pkg::*;
  import iqc_reset_step_pkg::*;

  localparam int BRANCHES = 8;
  localparam int RING_NODES = BRANCHES + 1;
  localparam int FIRST_BRANCH_HOP = 1;
  localparam int ERROR_LIMIT = 20;

  // Ports
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic bi_valid [BRANCHES];
  logic bi_first [BRANCHES];
  logic [3:0] bi_carrier [BRANCHES];
  logic [31:0] bi_data [BRANCHES];
  logic st_tvalid;
  logic st_tready;
  logic [127:0] st_tdata;
  logic [15:0] st_tkeep;
  logic st_tlast;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic [13:0] scan_in;
  logic [13:0] scan_out;

  iqc_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .bi0_valid      (bi_valid[0]),
    .bi0_first      (bi_first[0]),
    .bi0_carrier    (bi_carrier[0]),
    .bi0_data       (bi_data[0]),
    .bi1_valid      (bi_valid[1]),
    .bi1_first      (bi_first[1]),
    .bi1_carrier    (bi_carrier[1]),
    .bi1_data       (bi_data[1]),
    .bi2_valid      (bi_valid[2]),
    .bi2_first      (bi_first[2]),
    .bi2_carrier    (bi_carrier[2]),
    .bi2_data       (bi_data[2]),
    .bi3_valid      (bi_valid[3]),
    .bi3_first      (bi_first[3]),
    .bi3_carrier    (bi_carrier[3]),
    .bi3_data       (bi_data[3]),
    .bi4_valid      (bi_valid[4]),
    .bi4_first      (bi_first[4]),
    .bi4_carrier    (bi_carrier[4]),
    .bi4_data       (bi_data[4]),
    .bi5_valid      (bi_valid[5]),
    .bi5_first      (bi_first[5]),
    .bi5_carrier    (bi_carrier[5]),
    .bi5_data       (bi_data[5]),
    .bi6_valid      (bi_valid[6]),
    .bi6_first      (bi_first[6]),
    .bi6_carrier    (bi_carrier[6]),
    .bi6_data       (bi_data[6]),
    .bi7_valid      (bi_valid[7]),
    .bi7_first      (bi_first[7]),
    .bi7_carrier    (bi_carrier[7]),
    .bi7_data       (bi_data[7]),
    .st_tvalid      (st_tvalid),
    .st_tready      (st_tready),
    .st_tdata       (st_tdata),
    .st_tkeep       (st_tkeep),
    .st_tlast       (st_tlast),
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

  // The swept write goes to one branch. A flit refused there comes back with hop count
  // target + 8, after the nodes behind it have counted it down from 15.
  int target;
  int target_hop;
  int refused_hop;

  logic started = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;
  logic [2:0] core_seen = 3'b000;
  logic [2:0] ring_seen = 3'b000;
  logic [2:0] core_pin_history = 3'b111;
  logic [2:0] ring_pin_history = 3'b111;

  // Models and scoreboards, one per branch
  iqc_scoreboard board [BRANCHES];
  iqc_branch_model model [BRANCHES];

  // Crossing model of each partition, fed by a model of the ring in front of it, and the
  // undisturbed copy that measures a transfer. The words moved on a partition's bo_* are not
  // seen at the top, so the models never count a block out and hold their gates open.
  iqc_gate_model crossing [BRANCHES];
  iqc_transfer_span span = new;
  logic node_valid [RING_NODES];
  logic [31:0] node_data [RING_NODES];

  // Cycle counts
  iqc_cycle_count count [KINDS];
  int refused_writes;
  int writes_lost;
  int writes_back_in_reset;

  // Branch inputs
  sample_t stimulus [BRANCHES][$];
  sample_t driven [BRANCHES];

  // Stream monitor
  int beat_index;
  logic [383:0] message_bytes;
  logic offered;
  logic [127:0] offered_data;
  logic [15:0] offered_keep;
  logic offered_last;
  longint messages_seen;

  // Ring driver and monitor
  logic [32:0] ring_send [$];
  logic [31:0] ring_received [$];

  // Ring registers as written
  logic [15:0] scratch [BRANCHES];
  logic [15:0] enable_register [BRANCHES];
  logic [7:0] profile_register [BRANCHES][CARRIERS];

  // Traffic carriers of each branch, and the carrier whose enable the swept write flips
  int carriers [BRANCHES][$];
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

  function automatic int branch_hop(input int branch);
    return branch + FIRST_BRANCH_HOP;
  endfunction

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
    return !reply[30] && reply[29:26] == 4'(refused_hop) && reply[31] == request[31] &&
           reply[25:16] == request[25:16] && reply[15:0] == request[15:0];
  endfunction

  task automatic write_flits(input logic [31:0] flits [$]);
    logic [31:0] replies [$];
    ring_batch(flits, replies);
    foreach (flits[i]) begin
      if (!performed(flits[i], replies[i], 1'b1)) begin
        fail($sformatf("write %h came back as %h", flits[i], replies[i]));
      end
    end
  endtask

  task automatic write_config();
    logic [31:0] flits [$];
    for (int b = 0; b < BRANCHES; b++) begin
      flits.push_back(make_flit(1'b1, branch_hop(b), REG_CARRIER_ENABLE, enable_register[b]));
      for (int c = 0; c < CARRIERS; c++) begin
        flits.push_back(make_flit(1'b1, branch_hop(b), REG_PROFILE + 10'(c), {8'd0, profile_register[b][c]}));
      end
    end
    write_flits(flits);
  endtask

  // NODE_ID and SCRATCH of every node and every configuration register read back
  task automatic check_registers(input string when);
    logic [31:0] flits [$];
    logic [31:0] replies [$];
    logic [15:0] expected [$];
    flits.push_back(make_flit(1'b0, 0, REG_NODE_ID, 16'd0));
    expected.push_back(TOP_NODE_ID);
    flits.push_back(make_flit(1'b0, 0, REG_SCRATCH, 16'd0));
    expected.push_back(16'd0);
    for (int b = 0; b < BRANCHES; b++) begin
      flits.push_back(make_flit(1'b0, branch_hop(b), REG_NODE_ID, 16'd0));
      expected.push_back(BRANCH_NODE_ID);
      flits.push_back(make_flit(1'b0, branch_hop(b), REG_SCRATCH, 16'd0));
      expected.push_back(scratch[b]);
      flits.push_back(make_flit(1'b0, branch_hop(b), REG_CARRIER_ENABLE, 16'd0));
      expected.push_back(enable_register[b]);
      for (int c = 0; c < CARRIERS; c++) begin
        flits.push_back(make_flit(1'b0, branch_hop(b), REG_PROFILE + 10'(c), 16'd0));
        expected.push_back({8'd0, profile_register[b][c]});
      end
    end
    ring_batch(flits, replies);
    foreach (flits[i]) begin
      if (!performed(flits[i], replies[i], 1'b0) || replies[i][15:0] != expected[i]) begin
        fail($sformatf("%s: read %h came back as %h, expected data %h", when, flits[i], replies[i], expected[i]));
      end
    end
  endtask

  task automatic wait_config_idle();
    logic [31:0] flits [$];
    logic [31:0] replies [$];
    logic idle;
    int attempts;
    for (int b = 0; b < BRANCHES; b++) begin
      flits.push_back(make_flit(1'b0, branch_hop(b), REG_CONFIG_BUSY, 16'd0));
    end
    attempts = 0;
    idle = 1'b0;
    while (!idle && attempts < 40) begin
      ring_batch(flits, replies);
      idle = 1'b1;
      foreach (replies[i]) begin
        if (!replies[i][30] || replies[i][0]) begin
          idle = 1'b0;
        end
      end
      attempts++;
    end
    if (!idle) begin
      fail("CONFIG_BUSY did not return to zero on every branch");
    end
  endtask

  function automatic void apply_config();
    for (int b = 0; b < BRANCHES; b++) begin
      model[b].configure(enable_register[b], profile_register[b]);
    end
  endfunction

  task automatic configure();
    write_config();
    wait_config_idle();
    apply_config();
  endtask

  task automatic check_status();
    logic [31:0] flits [$];
    logic [31:0] replies [$];
    ring_cycles(8);
    for (int b = 0; b < BRANCHES; b++) begin
      flits.push_back(make_flit(1'b0, branch_hop(b), REG_STATUS_MALFORMED, 16'd0));
      flits.push_back(make_flit(1'b0, branch_hop(b), REG_STATUS_DROPPED, 16'd0));
    end
    ring_batch(flits, replies);
    for (int b = 0; b < BRANCHES; b++) begin
      if (!replies[2 * b][30] || replies[2 * b][15:0] != 16'(model[b].malformed)) begin
        fail($sformatf("branch %0d STATUS_MALFORMED reply %h, expected %0d", b, replies[2 * b], model[b].malformed));
      end
      if (!replies[2 * b + 1][30] || replies[2 * b + 1][15:0] != 16'(board[b].skipped_total)) begin
        fail($sformatf("branch %0d STATUS_DROPPED reply %h, expected %0d", b, replies[2 * b + 1],
                       board[b].skipped_total));
      end
    end
  endtask

  function automatic void clear_ring_registers();
    for (int b = 0; b < BRANCHES; b++) begin
      scratch[b] = 16'd0;
      enable_register[b] = 16'd0;
      for (int c = 0; c < CARRIERS; c++) begin
        profile_register[b][c] = 8'd0;
      end
    end
  endfunction

  function automatic void enable_traffic_carriers();
    for (int b = 0; b < BRANCHES; b++) begin
      for (int i = 0; i < carriers[b].size(); i++) begin
        enable_register[b][carriers[b][i]] = 1'b1;
      end
      for (int c = 0; c < CARRIERS; c++) begin
        profile_register[b][c] = 8'(rng.below(256));
      end
    end
  endfunction

  // Traffic, the same pattern on every branch
  function automatic void push_burst(input int branch, input int carrier, input int length);
    sample_t sample;
    int amplitude;
    amplitude = rng.range(4, 15);
    for (int n = 0; n < length; n++) begin
      sample.valid = 1'b1;
      sample.first = (n == 0);
      sample.carrier = 4'(carrier);
      sample.data = {16'(rng.range(-(1 << amplitude), (1 << amplitude) - 1)),
                     16'(rng.range(-(1 << amplitude), (1 << amplitude) - 1))};
      stimulus[branch].push_back(sample);
    end
  endfunction

  function automatic void push_all(input int carrier_index, input int length);
    for (int b = 0; b < BRANCHES; b++) begin
      push_burst(b, carriers[b][carrier_index % carriers[b].size()], length);
    end
  endfunction

  function automatic void push_idle(input int length);
    for (int b = 0; b < BRANCHES; b++) begin
      for (int n = 0; n < length; n++) begin
        stimulus[b].push_back(IDLE_SAMPLE);
      end
    end
  endfunction

  function automatic void clear_stimulus();
    for (int b = 0; b < BRANCHES; b++) begin
      stimulus[b].delete();
    end
  endfunction

  // Bursts back to back, ending at least two core edges before time t
  function automatic void push_traffic_until(input real t);
    int room;
    int bursts;
    room = int'(clocks.core_edges_until(t) - clocks.core_edges_until($realtime)) - stimulus[0].size() - 2;
    bursts = (room > 0) ? room / BURST : 0;
    if (bursts == 0) begin
      return;
    end
    push_idle(room - bursts * BURST);
    for (int i = 0; i < bursts; i++) begin
      push_all(i, BURST);
    end
  endfunction

  task automatic wait_inputs_sent();
    while (stimulus[0].size() > 0) begin
      @(posedge core_clk);
    end
    core_cycles(2);
  endtask

  task automatic drain();
    int guard;
    int pending;
    wait_inputs_sent();
    guard = 0;
    pending = 1;
    while (pending > 0 && guard < 3000) begin
      core_cycles(8);
      guard += 8;
      pending = 0;
      for (int b = 0; b < BRANCHES; b++) begin
        pending += board[b].pending();
      end
    end
    for (int b = 0; b < BRANCHES; b++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (board[b].expected[c].size() > 0) begin
          fail($sformatf("branch %0d carrier %0d: %0d blocks never came out (first serial %0d)", b, c,
                         board[b].expected[c].size(), board[b].expected[c][0].serial));
        end
      end
    end
    core_cycles(64);
  endtask

  // One burst of every enabled carrier on every branch, checked against the models
  task automatic traffic_round();
    for (int b = 0; b < BRANCHES; b++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (enable_register[b][c]) begin
          push_burst(b, c, BURST);
        end
      end
    end
    for (int b = 1; b < BRANCHES; b++) begin
      while (stimulus[b].size() < stimulus[0].size()) begin
        stimulus[b].push_back(IDLE_SAMPLE);
      end
    end
    for (int b = 1; b < BRANCHES; b++) begin
      while (stimulus[0].size() < stimulus[b].size()) begin
        stimulus[0].push_back(IDLE_SAMPLE);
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
    delay_ns = RING_PERIOD_NS * real'(target_hop) + START_AFTER_NS;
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
    return int'(clocks.core_edges_until(launch_ns + RING_PERIOD_NS * real'(target_hop) + START_AFTER_NS)
                - clocks.core_edges_until(launch_ns));
  endfunction

  // A write with no reset gives the span that the sweep must cover
  task automatic measure_transfer(output int arrival_cycle, output int end_cycle);
    real launch_ns;
    logic [31:0] flit;
    push_traffic_until($realtime + 64.0 * period_ns);
    select_launch(launch_ns);
    enable_register[target][write_carrier] = ~enable_register[target][write_carrier];
    flit = make_flit(1'b1, target_hop, REG_CARRIER_ENABLE, enable_register[target]);
    ring_received.delete();
    ring_send.push_back({1'b1, flit});
    wait_until(launch_ns);
    span.start(crossing[target], cycle);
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
    model[target].set_enable(enable_register[target]);
    check_registers("after the undisturbed transfer");
    drain();
    traffic_round();
  endtask

  // The registers and the core's tables after the reset, then a following write and read-back
  task automatic recover(input string when);
    logic [31:0] flits [$];
    wait_config_idle();
    apply_config();
    check_registers(when);
    traffic_round();

    enable_register[target][write_carrier] = ~enable_register[target][write_carrier];
    profile_register[target][write_carrier] = 8'(rng.below(256));
    scratch[target] = 16'(rng.below(65536));
    flits.push_back(make_flit(1'b1, target_hop, REG_CARRIER_ENABLE, enable_register[target]));
    flits.push_back(make_flit(1'b1, target_hop, REG_PROFILE + 10'(write_carrier),
                              {8'd0, profile_register[target][write_carrier]}));
    flits.push_back(make_flit(1'b1, target_hop, REG_SCRATCH, scratch[target]));
    write_flits(flits);
    wait_config_idle();
    apply_config();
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
    push_all(0, BURST);
    push_all(1, BURST);
    while (stimulus[0].size() > 16) begin
      @(posedge core_clk);
    end

    // Launch and reset start
    select_launch(launch_ns);
    old_enable = enable_register[target];
    write_flit = make_flit(1'b1, target_hop, REG_CARRIER_ENABLE, old_enable ^ (16'd1 << write_carrier));
    ring_received.delete();
    ring_send.push_back({1'b1, write_flit});
    perform_ns = launch_ns + RING_PERIOD_NS * (0.5 + real'(target_hop));
    start_ns = launch_ns + RING_PERIOD_NS * real'(target_hop) + real'(k) * period_ns + START_AFTER_NS;
    release_ns = start_ns + RESET_NS;
    push_traffic_until(start_ns);

    wait_until(launch_ns);
    launch_edges = cycle;
    span.start(crossing[target], launch_edges);
    arrival_cycle = arrival_cycle_of(launch_ns);

    // Probes into the reset. A core reset is seen by the node on the ring clock, so the read is
    // placed at the first ring edge more than two ring cycles after the core logic entered reset.
    // A ring reset is probed at the third ring edge that samples the pin low.
    probe_flit = make_flit(1'b0, target_hop, REG_NODE_ID, 16'd0);
    if (kind == KIND_CORE) begin
      probe_ns = clocks.ring_rise_after(clocks.core_rise_after(start_ns, 2) + 2.0 * RING_PERIOD_NS, 1);
      probe_ns = probe_ns - RING_PERIOD_NS * real'(target_hop);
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
      clear_stimulus();
      push_all(0, (RESET_NS / period_ns - 7.0 >= real'(BURST)) ? BURST : int'(RESET_NS / period_ns) - 7);
    end

    wait_until(release_ns);
    if (kind == KIND_CORE) begin
      core_rst_n = 1'b1;

      // A burst sampled at the third edge after the release finds every carrier disabled
      wait_until(clocks.core_rise_after(release_ns, 2) + period_ns * 0.25);
      if (stimulus[0].size() > 0) begin
        fail("the samples sent during the core reset ran past its end");
        clear_stimulus();
      end
      push_all(0, BURST);
      core_cycles(BURST + 16);
    end else begin
      ring_rst_n = 1'b1;

      // A flit sampled at the second edge after the release is ignored, one at the third is taken
      ignored_flit = make_flit(1'b1, target_hop, REG_SCRATCH, 16'hA5A5 ^ 16'(k));
      first_flit = make_flit(1'b0, target_hop, REG_SCRATCH, 16'd0);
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
        enable_register[target] = write_flit[15:0];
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
      apply_config();
      check_registers($sformatf("ring step %0d, defaults", k));
      push_all(0, BURST);
      drain();
      enable_traffic_carriers();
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

  // Core edge: models, and the reset window of the ports. A port takes a transfer from the
  // third edge at which its reset is seen released.
  always @(posedge core_clk) begin
    if (started) begin
      cycle = cycle + 1;
      if (!core_rst_n && core_seen[0]) begin
        for (int b = 0; b < BRANCHES; b++) begin
          model[b].reset();
        end
      end
      if (core_rst_n && (&core_seen[1:0])) begin
        for (int b = 0; b < BRANCHES; b++) begin
          model[b].now = cycle;
          model[b].step(driven[b]);
        end
      end
      core_seen = {core_seen[1:0], core_rst_n};
      core_pin_history = {core_pin_history[1:0], core_rst_n};
      for (int b = 0; b < BRANCHES; b++) begin
        crossing[b].core_edge(driven[b], core_rst_n, 1'b0);
      end
      span.core_edge(driven[target], 1'b0, cycle);
    end
  end

  // Branch inputs and st_tready change on the falling edge, where the stream is also taken
  always @(negedge core_clk) begin
    if (started) begin
      for (int b = 0; b < BRANCHES; b++) begin
        if (stimulus[b].size() > 0) begin
          driven[b] = stimulus[b].pop_front();
        end else begin
          driven[b] = IDLE_SAMPLE;
        end
        bi_valid[b] = driven[b].valid;
        bi_first[b] = driven[b].first;
        bi_carrier[b] = driven[b].carrier;
        bi_data[b] = driven[b].data;
      end
      st_tready = 1'b1;
      take_stream();
    end
  end

  // The two-stage synchronizer puts the core logic in reset from the third edge that samples
  // the pin low to the second that samples it high, and no beat may be offered then.
  function automatic void take_stream();
    if (!core_pin_history[2]) begin
      if (st_tvalid !== 1'b0) begin
        fail($sformatf("st_tvalid is %b while the core logic is in reset", st_tvalid));
      end
    end
    if (!core_rst_n || !(&core_seen)) begin
      beat_index = 0;
      offered = 1'b0;
      return;
    end
    if (offered && (!st_tvalid || st_tdata != offered_data || st_tkeep != offered_keep ||
                    st_tlast != offered_last)) begin
      fail("a beat on st_* changed before it moved");
    end
    offered = 1'b0;
    if (st_tvalid === 1'b1) begin
      if (st_tkeep != ((beat_index == 2) ? 16'h1FFF : 16'hFFFF) || st_tlast != (beat_index == 2)) begin
        fail($sformatf("beat %0d of a message has tkeep %h tlast %b", beat_index, st_tkeep, st_tlast));
      end
      message_bytes[128 * beat_index +: 128] = st_tdata;
      if (beat_index == 2) begin
        beat_index = 0;
        take_message();
      end else begin
        beat_index++;
      end
    end else if (st_tvalid !== 1'b0) begin
      fail($sformatf("st_tvalid is %b", st_tvalid));
    end
  endfunction

  // Header bytes 10 00 00 29, PC_ID with unit ID 0, SEQ_ID, and the block's 37 bytes
  function automatic void take_message();
    int branch;
    int carrier;
    block_t block;
    messages_seen++;
    if (message_bytes[31:0] != 32'h2900_0010 || message_bytes[63:56] != 8'h80) begin
      fail($sformatf("eCPRI header %h is not 10 00 00 29 .. .. .. 80", message_bytes[63:0]));
      return;
    end
    branch = int'(message_bytes[39:32]);
    carrier = int'(message_bytes[47:40]);
    if (branch >= BRANCHES || carrier >= CARRIERS) begin
      fail($sformatf("PC_ID %h names no branch and carrier", message_bytes[47:32]));
      return;
    end
    block = '0;
    block[8 * BLOCK_BYTES - 1:0] = message_bytes[64 +: 8 * BLOCK_BYTES];
    if (!board[branch].check_message(carrier, block, message_bytes[55:48])) begin
      fail(board[branch].last_error);
    end
  endfunction

  // Ring edge. The ring model in front of the crossing models registers a flit at every node,
  // counts its hop down, sets done where it is performed and hop 15 where a node refuses it.
  always @(posedge ring_clk) begin
    logic in_valid [RING_NODES];
    logic [31:0] in_data [RING_NODES];
    logic next_valid [RING_NODES];
    logic [31:0] next_data [RING_NODES];
    logic node_reset;
    logic core_in_reset;
    if (started) begin
      ring_cycle = ring_cycle + 1;
      ring_seen = {ring_seen[1:0], ring_rst_n};
      ring_pin_history = {ring_pin_history[1:0], ring_rst_n};
      in_valid[0] = ring_in_valid;
      in_data[0] = ring_in_data;
      for (int n = 1; n < RING_NODES; n++) begin
        in_valid[n] = node_valid[n - 1];
        in_data[n] = node_data[n - 1];
      end
      for (int n = 0; n < RING_NODES; n++) begin
        node_reset = crossing[(n == 0) ? 0 : n - 1].s.ring_rst;
        core_in_reset = (n == 0) ? 1'b0 : crossing[n - 1].s.core_reset_seen[1];
        next_data[n] = in_data[n];
        next_valid[n] = in_valid[n] === 1'b1 && !node_reset;
        if (!in_data[n][30] && in_data[n][29:26] == 4'd0) begin
          if (core_in_reset) begin
            next_data[n][29:26] = 4'hF;
          end else begin
            next_data[n][30] = 1'b1;
          end
        end else if (!in_data[n][30]) begin
          next_data[n][29:26] = in_data[n][29:26] - 4'd1;
        end
      end
      for (int b = 0; b < BRANCHES; b++) begin
        crossing[b].ring_edge(in_valid[b + 1], in_data[b + 1], ring_rst_n);
      end
      span.ring_edge(in_valid[target + 1], in_data[target + 1], cycle);
      for (int n = 0; n < RING_NODES; n++) begin
        node_valid[n] = next_valid[n];
        node_data[n] = next_data[n];
      end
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
    watchdog_cycles = 4000000;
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
    st_tready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 32'd0;
    beat_index = 0;
    offered = 1'b0;
    messages_seen = 0;
    refused_writes = 0;
    writes_lost = 0;
    writes_back_in_reset = 0;
    for (int b = 0; b < BRANCHES; b++) begin
      driven[b] = IDLE_SAMPLE;
      bi_valid[b] = 1'b0;
      bi_first[b] = 1'b0;
      bi_carrier[b] = 4'd0;
      bi_data[b] = 32'd0;
    end
    for (int n = 0; n < RING_NODES; n++) begin
      node_valid[n] = 1'b0;
      node_data[n] = 32'd0;
    end
    steps = 0;
    skip_step = -1;
    target = 0;
    void'($value$plusargs("steps=%d", steps));
    void'($value$plusargs("skip=%d", skip_step));
    void'($value$plusargs("branch=%d", target));
    target_hop = branch_hop(target);
    refused_hop = target + 8;
    #(0.001 * 1ns);
    rng = new(seed);
    for (int b = 0; b < BRANCHES; b++) begin
      board[b] = new($sformatf("branch %0d", b));
      model[b] = new(board[b]);
      crossing[b] = new;
      carriers[b].push_back(2 * b);
      carriers[b].push_back(2 * b + 1);
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      count[kind] = new(kind_name(kind));
    end
    write_carrier = (2 * target + 7) % CARRIERS;
    started = 1'b1;

    check_period();
    power_on();
    enable_traffic_carriers();
    configure();
    check_registers("after power-on");
    traffic_round();

    measure_transfer(arrival_cycle, end_cycle);
    if (steps == 0) begin
      steps = end_cycle - arrival_cycle + 1 + int'($ceil(RING_PERIOD_NS / period_ns));
    end
    $display("RESET_STEP period %.3f ns, write to branch %0d: an undisturbed transfer runs from cycle %0d to %s %0d",
             period_ns, target, arrival_cycle, "cycle", end_cycle);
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
    $display("reset step: %0d cycles, %0d messages, %0d errors", cycle, messages_seen, error_count);
    if (error_count == 0 && missing == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
