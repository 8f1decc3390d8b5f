// Self-checking testbench of iqc_branch, driven as one partition on its own
module iqc_branch_tb;

  import iqc_tb_pkg::*;

  localparam int BRANCHES = 1;
  localparam int NODES = 1;
  localparam int FIRST_BRANCH_HOP = 0;
  localparam int ERROR_LIMIT = 20;
  localparam int BLOCK_LATENCY = 32;

  // Ports
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic bi_valid [BRANCHES];
  logic bi_first [BRANCHES];
  logic [3:0] bi_carrier [BRANCHES];
  logic [31:0] bi_data [BRANCHES];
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
    .bi_valid       (bi_valid[0]),
    .bi_first       (bi_first[0]),
    .bi_carrier     (bi_carrier[0]),
    .bi_data        (bi_data[0]),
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
  string test_name;
  string cases_folder;
  int seed;
  real period_ns;
  real ring_phase_ns;
  int error_count;
  longint watchdog_cycles;
  iqc_random rng;

  logic started = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;
  logic [2:0] core_seen = 3'b000;
  logic [2:0] ring_seen = 3'b000;
  real core_rise_ns = -1.0;
  real ring_rise_ns = -1.0;

  // Reset starts of each kind in each core cycle of the transfer sweep
  int transfer_starts [2][$];

  // Models, one per branch
  iqc_scoreboard board [BRANCHES];
  iqc_branch_model model [BRANCHES];

  // Clock gate model and its check against the probe
  iqc_gate_model gate = new;
  logic gate_moved = 1'b0;
  longint gate_cycles = 0;
  longint gate_mismatches = 0;

  // Branch input drivers
  // Queue arrays get one spare entry, because Verilator copies a one-entry array of queues
  // on every access and loses the push.
  sample_t stimulus [BRANCHES + 1][$];
  sample_t driven [BRANCHES];
  sample_t deferred [BRANCHES + 1][$];

  // Output monitor
  int ready_percent;
  logic ready_hold_low;
  int word_index;
  block_t block_words;
  logic [3:0] block_carrier;
  logic offered;
  logic [63:0] offered_data;
  logic [3:0] offered_carrier;
  logic offered_last;
  longint messages_seen;
  longint last_message_cycle;
  logic moved_known;
  logic moved_last;
  logic [3:0] moved_carrier;
  logic [63:0] moved_data;

  // Latency and throughput
  logic latency_armed;
  longint latency_worst;
  longint ready_low_edge;
  int exact_latency_blocks;
  logic window_armed;
  int window_first_serial [BRANCHES];
  int window_last_serial [BRANCHES];
  int window_received [BRANCHES];
  longint window_last_cycle;

  // Expected words from the reference vectors
  localparam int INPUT_LINES = 32768;
  localparam int WORD_LINES = 65536;
  logic file_compare;
  logic [75:0] file_words [$];
  logic [15:0] config_lines [0:8 * 17 - 1];
  logic [319:0] input_lines [0:INPUT_LINES - 1];
  logic [75:0] word_lines [0:WORD_LINES - 1];

  // Ring driver and monitor
  logic [32:0] ring_send [$];
  logic [31:0] ring_received [$];
  int ring_outstanding;
  logic ring_driven;

  // Ring registers as the bench wrote them
  logic [15:0] scratch [NODES];
  logic [15:0] enable_register [BRANCHES];
  logic [7:0] profile_register [BRANCHES][CARRIERS];

  // Carriers that the traffic generators use
  int carriers [BRANCHES + 1][$];

  // Test procedures. They live in a class so that the simulator keeps each one a
  // separate routine instead of inlining every call.
  class iqc_branch_sequences;

    function void fail(input string message);
      error_count++;
      if (error_count <= ERROR_LIMIT) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
      if (error_count == ERROR_LIMIT) begin
        $display("BENCH FAIL (%0d errors, stopped)", error_count);
        $finish;
      end
    endfunction

    function void note(input string message);
      $display("cycle %0d: %s", cycle, message);
    endfunction

    task core_cycles(input int count);
      repeat (count) @(posedge core_clk);
    endtask

    task ring_cycles(input int count);
      repeat (count) @(posedge ring_clk);
    endtask

    // Returns a quarter period after core edge number target, once the models have taken it
    task after_edge(input longint target);
      while (cycle < target) begin
        @(posedge core_clk);
        #(period_ns * 0.25 * 1ns);
      end
      if (cycle != target) begin
        fail($sformatf("a step planned after edge %0d came at edge %0d", target, cycle));
      end
    endtask

    // A word once offered is held until it moves
    function void output_rules();
      if (offered) begin
        if (!bo_valid) begin
          fail("bo_valid fell before the word moved");
        end else if (bo_data != offered_data || bo_carrier != offered_carrier || bo_last != offered_last) begin
          fail("bo_* changed while bo_ready was low");
        end
      end
    endfunction

    // With bo_valid low the other outputs keep the last word that moved
    function void idle_output_rules();
      if (!bo_valid && moved_known) begin
        if (bo_last !== moved_last || bo_carrier !== moved_carrier || bo_data !== moved_data) begin
          fail($sformatf("with bo_valid low, bo_last %b bo_carrier %0d bo_data %h are not the last word moved %s",
                         bo_last, bo_carrier, bo_data, $sformatf("(%b, %0d, %h)", moved_last, moved_carrier, moved_data)));
        end
      end
    endfunction

    function void take_word();
      if (word_index > 0 && bo_carrier != block_carrier) begin
        fail($sformatf("bo_carrier changed from %0d to %0d inside a block", block_carrier, bo_carrier));
      end
      if (bo_last != (word_index == 4)) begin
        fail($sformatf("word %0d of a block has bo_last %b", word_index, bo_last));
      end
      if (file_compare) begin
        compare_file();
      end
      block_carrier = bo_carrier;
      block_words[64 * word_index +: 64] = bo_data;
      if (word_index == 4) begin
        word_index = 0;
        take_block();
      end else begin
        word_index++;
      end
    endfunction

    function void take_block();
      longint latency;
      messages_seen++;
      last_message_cycle = cycle + 1;
      if (!board[0].check_block(int'(block_carrier), block_words)) begin
        fail(board[0].last_error);
        return;
      end

      // A burst that found the partition empty gets its block after a fixed count, gate or not
      latency = cycle + 1 - board[0].matched_edge;
      if (board[0].matched_alone && ready_low_edge <= board[0].matched_edge) begin
        exact_latency_blocks++;
        if (latency != BLOCK_LATENCY) begin
          fail($sformatf("block of serial %0d, whose burst found the partition empty, left %0d cycles %s %0d",
                         board[0].matched_serial, latency, "after its last sample, not", BLOCK_LATENCY));
        end
      end
      if (latency_armed && latency > latency_worst) begin
        latency_worst = latency;
      end
      if (window_armed && board[0].matched_serial >= window_first_serial[0] &&
          board[0].matched_serial <= window_last_serial[0]) begin
        window_received[0]++;
        window_last_cycle = cycle + 1;
      end
    endfunction

    function void compare_file();
      logic [75:0] line;
      if (file_words.size() == 0) begin
        fail("the partition sent more words than the reference vectors hold");
        return;
      end
      line = file_words.pop_front();
      if (line[71:68] != bo_carrier || line[64] != bo_last || line[63:0] != bo_data) begin
        fail($sformatf("word carrier %0d last %b data %h, reference vectors carrier %0d last %b data %h", bo_carrier,
                       bo_last, bo_data, line[71:68], line[64], line[63:0]));
      end
    endfunction

    // Send flits back to back and collect one reply for each
    task ring_batch(input logic [31:0] flits [$], output logic [31:0] replies [$]);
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
      if (ring_received.size() < flits.size()) begin
        fail($sformatf("ring returned %0d of %0d flits", ring_received.size(), flits.size()));
      end
      replies = ring_received;
      ring_received.delete();
      while (replies.size() < flits.size()) begin
        replies.push_back(32'd0);
      end
    endtask

    task ring_access(input logic write, input int hop, input logic [9:0] address, input logic [15:0] data,
                     output logic [31:0] reply);
      logic [31:0] flits [$];
      logic [31:0] replies [$];
      flits.push_back(make_flit(write, hop, address, data));
      ring_batch(flits, replies);
      reply = replies[0];
    endtask

    // A performed access comes back with done set, hop zero and the same write, register and data
    function logic reply_ok(input logic [31:0] request, input logic [31:0] reply, input logic check_data);
      if (!reply[30] || reply[29:26] != 4'd0 || reply[31] != request[31] || reply[25:16] != request[25:16]) begin
        return 1'b0;
      end
      if (check_data && reply[15:0] != request[15:0]) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // Configuration
    task write_config();
      logic [31:0] flits [$];
      logic [31:0] replies [$];
      for (int b = 0; b < BRANCHES; b++) begin
        flits.push_back(make_flit(1'b1, b + FIRST_BRANCH_HOP, REG_CARRIER_ENABLE, enable_register[b]));
        for (int c = 0; c < CARRIERS; c++) begin
          flits.push_back(make_flit(1'b1, b + FIRST_BRANCH_HOP, REG_PROFILE + 10'(c), {8'd0, profile_register[b][c]}));
        end
      end
      ring_batch(flits, replies);
      foreach (flits[i]) begin
        if (!reply_ok(flits[i], replies[i], 1'b1)) begin
          fail($sformatf("configuration write %h came back as %h", flits[i], replies[i]));
        end
      end
    endtask

    // CARRIER_ENABLE of every branch in one batch
    task write_enables();
      logic [31:0] flits [$];
      logic [31:0] replies [$];
      for (int b = 0; b < BRANCHES; b++) begin
        flits.push_back(make_flit(1'b1, b + FIRST_BRANCH_HOP, REG_CARRIER_ENABLE, enable_register[b]));
      end
      ring_batch(flits, replies);
      foreach (flits[i]) begin
        if (!reply_ok(flits[i], replies[i], 1'b1)) begin
          fail($sformatf("CARRIER_ENABLE write %h came back as %h", flits[i], replies[i]));
        end
      end
    endtask

    task check_enables();
      logic [31:0] flits [$];
      logic [31:0] replies [$];
      for (int b = 0; b < BRANCHES; b++) begin
        flits.push_back(make_flit(1'b0, b + FIRST_BRANCH_HOP, REG_CARRIER_ENABLE, 16'd0));
      end
      ring_batch(flits, replies);
      for (int b = 0; b < BRANCHES; b++) begin
        if (!reply_ok(flits[b], replies[b], 1'b0) || replies[b][15:0] != enable_register[b]) begin
          fail($sformatf("branch %0d CARRIER_ENABLE reads %h, expected %h", b, replies[b], enable_register[b]));
        end
      end
    endtask

    // Poll CONFIG_BUSY of every branch until each read is performed and reads zero
    task wait_config_idle();
      logic [31:0] flits [$];
      logic [31:0] replies [$];
      logic idle;
      int attempts;
      for (int b = 0; b < BRANCHES; b++) begin
        flits.push_back(make_flit(1'b0, b + FIRST_BRANCH_HOP, REG_CONFIG_BUSY, 16'd0));
      end
      attempts = 0;
      idle = 1'b0;
      while (!idle && attempts < 40) begin
        ring_batch(flits, replies);
        idle = 1'b1;
        for (int b = 0; b < BRANCHES; b++) begin
          if (!replies[b][30] || replies[b][0]) begin
            idle = 1'b0;
          end
        end
        attempts++;
      end
      if (!idle) begin
        fail("CONFIG_BUSY did not return to zero on every branch");
      end
    endtask

    task apply_config_to_models();
      for (int b = 0; b < BRANCHES; b++) begin
        model[b].configure(enable_register[b], profile_register[b]);
      end
    endtask

    task configure_all();
      write_config();
      wait_config_idle();
      apply_config_to_models();
    endtask

    // Carrier sets: branch b uses 2b, 2b+1 and 2b+7, so every carrier is used somewhere
    task choose_carriers(input int per_branch);
      for (int b = 0; b < BRANCHES; b++) begin
        carriers[b].delete();
        enable_register[b] = 16'd0;
        for (int i = 0; i < per_branch; i++) begin
          int c;
          c = (i == 0) ? 2 * b : (i == 1) ? 2 * b + 1 : (2 * b + 5 * i - 3) % CARRIERS;
          if (enable_register[b][c]) begin
            c = (c + 1) % CARRIERS;
          end
          carriers[b].push_back(c);
          enable_register[b][c] = 1'b1;
        end
        for (int c = 0; c < CARRIERS; c++) begin
          profile_register[b][c] = 8'(rng.below(256));
        end
      end
    endtask

    // Stimulus
    function logic [15:0] draw_rail(input int style, input int amplitude);
      int value;
      if (style == 1) begin
        value = rng.chance(50) ? 32767 : -32768;
      end else begin
        value = rng.range(-(1 << amplitude), (1 << amplitude) - 1);
      end
      return 16'(saturate(longint'(value), -32768, 32767));
    endfunction

    function void push_samples(input int branch, input int carrier, input int length, input logic first);
      sample_t sample;
      int style;
      int amplitude;
      style = (rng.below(8) == 0) ? 1 : 0;
      amplitude = rng.range(0, 15);
      for (int n = 0; n < length; n++) begin
        sample.valid = 1'b1;
        sample.first = first && (n == 0);
        sample.carrier = 4'(carrier);
        sample.data = {draw_rail(style, amplitude), draw_rail(style, amplitude)};
        stimulus[branch].push_back(sample);
      end
    endfunction

    function void push_burst(input int branch, input int carrier);
      push_samples(branch, carrier, BURST, 1'b1);
    endfunction

    // A burst of constant I and Q, whose blocks keep one exponent once the filter has settled
    function void push_level_burst(input int branch, input int carrier, input logic [15:0] level_i,
                                   input logic [15:0] level_q);
      sample_t sample;
      for (int n = 0; n < BURST; n++) begin
        sample.valid = 1'b1;
        sample.first = (n == 0);
        sample.carrier = 4'(carrier);
        sample.data = {level_i, level_q};
        stimulus[branch].push_back(sample);
      end
    endfunction

    function void push_idle(input int branch, input int length);
      for (int n = 0; n < length; n++) begin
        stimulus[branch].push_back(IDLE_SAMPLE);
      end
    endfunction

    function int any_carrier(input int branch);
      return carriers[branch][rng.below(carriers[branch].size())];
    endfunction

    // Back-to-back bursts of the branch's carriers on every branch
    function void push_full_load(input int periods);
      for (int b = 0; b < BRANCHES; b++) begin
        for (int p = 0; p < periods; p++) begin
          push_burst(b, any_carrier(b));
        end
      end
    endfunction

    task wait_inputs_sent();
      for (int b = 0; b < BRANCHES; b++) begin
        while (stimulus[b].size() > 0) begin
          @(posedge core_clk);
        end
      end
      core_cycles(2);
    endtask

    // Wait until every block the models expect has come out, then check that nothing else does
    task drain(input int limit);
      int guard;
      int pending;
      wait_inputs_sent();
      guard = 0;
      pending = 1;
      while (pending > 0 && guard < limit) begin
        core_cycles(8);
        guard += 8;
        pending = 0;
        for (int b = 0; b < BRANCHES; b++) begin
          pending += board[b].pending();
        end
      end
      if (pending > 0) begin
        for (int b = 0; b < BRANCHES; b++) begin
          for (int c = 0; c < CARRIERS; c++) begin
            if (board[b].expected[c].size() > 0) begin
              fail($sformatf("branch %0d carrier %0d: %0d blocks never came out (first serial %0d)", b, c,
                             board[b].expected[c].size(), board[b].expected[c][0].serial));
            end
          end
        end
      end
      core_cycles(64);
    endtask

    // Read STATUS_MALFORMED and STATUS_DROPPED of every branch
    task check_status();
      logic [31:0] flits [$];
      logic [31:0] replies [$];
      ring_cycles(8);
      for (int b = 0; b < BRANCHES; b++) begin
        flits.push_back(make_flit(1'b0, b + FIRST_BRANCH_HOP, REG_STATUS_MALFORMED, 16'd0));
        flits.push_back(make_flit(1'b0, b + FIRST_BRANCH_HOP, REG_STATUS_DROPPED, 16'd0));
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

    // Resets
    task core_reset(input real length_ns);
      @(posedge core_clk);
      #(period_ns * 0.25 * 1ns);
      core_rst_n = 1'b0;
      #(length_ns * 1ns);
      core_rst_n = 1'b1;
    endtask

    task ring_reset(input real length_ns);
      @(posedge ring_clk);
      #(2.5 * 1ns);
      ring_rst_n = 1'b0;
      clear_ring_shadow();
      #(length_ns * 1ns);
      ring_rst_n = 1'b1;
    endtask

    // Core reset of the minimum length whose release falls at release_phase of a core cycle,
    // counted from the rising edge
    task core_reset_at(input real release_phase);
      real start_phase;
      start_phase = release_phase - (40.0 / period_ns - $floor(40.0 / period_ns));
      if (start_phase < 0.05) begin
        start_phase = start_phase + 1.0;
      end
      @(posedge core_clk);
      #(period_ns * start_phase * 1ns);
      core_rst_n = 1'b0;
      #(40.0 * 1ns);
      core_rst_n = 1'b1;
    endtask

    // Samples drawn at a release go into the queue only after edge 1. They are drawn at the
    // release itself so that the random stream keeps the order it had when they were queued there.
    function void defer_inputs();
      for (int b = 0; b < BRANCHES; b++) begin
        deferred[b] = stimulus[b];
        stimulus[b].delete();
      end
    endfunction

    function void queue_deferred(input int idle);
      for (int b = 0; b < BRANCHES; b++) begin
        push_idle(b, idle);
        foreach (deferred[b][i]) begin
          stimulus[b].push_back(deferred[b][i]);
        end
        deferred[b].delete();
      end
    endfunction

    // The burst queued for edge target after a core release must start in every model at that
    // edge, and is taken only when the configuration is in force again
    function void check_reset_burst(input longint first_edge, input longint target, input logic taken);
      for (int b = 0; b < BRANCHES; b++) begin
        if (model[b].start_edge < first_edge) begin
          fail($sformatf("branch %0d: the burst meant for edge %0d after the release had not started by then", b,
                         target - first_edge + 1));
        end else if (model[b].start_edge != target) begin
          fail($sformatf("branch %0d: the burst meant for edge %0d after the release started at edge %0d", b,
                         target - first_edge + 1, model[b].start_edge - first_edge + 1));
        end else if (model[b].accepted != taken) begin
          fail($sformatf("branch %0d: the burst at edge %0d after the release was %s", b, target - first_edge + 1,
                         taken ? "dropped" : "taken"));
        end
      end
    endfunction

    task both_resets(input real length_ns);
      @(posedge core_clk);
      #(period_ns * 0.25 * 1ns);
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      clear_ring_shadow();
      #(length_ns * 1ns);
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
    endtask

    function void clear_ring_shadow();
      for (int n = 0; n < NODES; n++) begin
        scratch[n] = 16'd0;
      end
      for (int b = 0; b < BRANCHES; b++) begin
        enable_register[b] = 16'd0;
        for (int c = 0; c < CARRIERS; c++) begin
          profile_register[b][c] = 8'd0;
        end
      end
    endfunction

    // Read back every configuration register of every branch
    task check_ring_registers();
      logic [31:0] flits [$];
      logic [31:0] replies [$];
      for (int b = 0; b < BRANCHES; b++) begin
        flits.delete();
        flits.push_back(make_flit(1'b0, b + FIRST_BRANCH_HOP, REG_CARRIER_ENABLE, 16'd0));
        for (int c = 0; c < CARRIERS; c++) begin
          flits.push_back(make_flit(1'b0, b + FIRST_BRANCH_HOP, REG_PROFILE + 10'(c), 16'd0));
        end
        ring_batch(flits, replies);
        if (!reply_ok(flits[0], replies[0], 1'b0) || replies[0][15:0] != enable_register[b]) begin
          fail($sformatf("branch %0d CARRIER_ENABLE reads %h, written %h", b, replies[0], enable_register[b]));
        end
        for (int c = 0; c < CARRIERS; c++) begin
          if (!reply_ok(flits[c + 1], replies[c + 1], 1'b0) || replies[c + 1][15:0] != {8'd0, profile_register[b][c]}) begin
            fail($sformatf("branch %0d PROFILE%0d reads %h, written %h", b, c, replies[c + 1], profile_register[b][c]));
          end
        end
      end
    endtask

    // Power-on: both resets together at the minimum length, from whatever state the simulator starts in
    task power_on();
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      clear_ring_shadow();
      core_cycles(1);
      #(period_ns * 0.25 * 1ns);
      #(40.0 * 1ns);
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      core_cycles(4);
      ring_cycles(4);
    endtask

    // One round of traffic on the enabled carriers, then a drain
    task traffic_check(input int periods);
      push_full_load(periods);
      drain(4000);
    endtask

    // Tests

    task test_workload();
      int periods;
      int lead;
      longint window_start;
      longint window_end;
      real effective_ns;
      real msps;

      power_on();
      run_reference_vectors("workload");

      // Latency without contention: single bursts with idle time between them, bursts
      // back to back on a new carrier, and the same carrier twice
      choose_carriers(3);
      configure_all();
      latency_armed = 1'b1;
      for (int n = 0; n < 12; n++) begin
        push_burst(0, any_carrier(0));
        push_idle(0, rng.range(0, 120));
      end
      drain(2000);
      for (int n = 0; n < 3; n++) begin
        push_burst(0, carriers[0][n]);
        push_burst(0, carriers[0][n]);
      end
      drain(2000);

      // The window is whole 32-cycle periods of back-to-back bursts. Every burst whose first
      // sample falls in it must come out exactly once, the last within 200 cycles of the
      // window's end, and we divide their decimated samples by the window.
      periods = 96;
      lead = 4;
      window_first_serial[0] = model[0].serial + lead;
      window_last_serial[0] = model[0].serial + lead + periods - 1;
      window_received[0] = 0;
      window_armed = 1'b1;
      window_last_cycle = 0;
      push_full_load(lead + periods + lead);
      drain(4000);
      window_armed = 1'b0;
      latency_armed = 1'b0;
      window_start = model[0].edge_of_serial[window_first_serial[0]] - (BURST - 1);
      window_end = window_start + 32 * periods;

      effective_ns = real'(32 * periods) * period_ns;
      if (window_last_cycle > window_end + 200) begin
        fail($sformatf("last window block left %0d cycles after the window", window_last_cycle - window_end));
        effective_ns = real'(window_last_cycle - 200 - window_start) * period_ns;
      end
      if (window_received[0] != periods) begin
        fail($sformatf("%0d of %0d window blocks came out", window_received[0], periods));
      end
      msps = real'(window_received[0] * BLOCK) / effective_ns * 1000.0;
      $display("FIGURE branch_msps %0.3f", msps);
      $display("FIGURE block_latency_cycles %0d", latency_worst);
      check_status();
    endtask

    // Reference vectors from the reference model: branch 0's input and words
    task run_reference_vectors(input string name);
      int handle;
      int count;
      string prefix;
      logic [31:0] status_lines [0:7];

      prefix = {cases_folder, "/", name};
      handle = $fopen({prefix, "_input.hex"}, "r");
      if (handle == 0) begin
        note($sformatf("no reference vectors %s_input.hex, generated stimulus only", prefix));
        return;
      end
      $fclose(handle);

      for (int i = 0; i < 8 * 17; i++) begin
        config_lines[i] = 16'hFFFF;
      end
      $readmemh({prefix, "_config.hex"}, config_lines);
      enable_register[0] = config_lines[0];
      for (int c = 0; c < CARRIERS; c++) begin
        profile_register[0][c] = config_lines[1 + c][7:0];
      end
      configure_all();

      for (int i = 0; i < INPUT_LINES; i++) begin
        input_lines[i] = {320{1'b1}};
      end
      $readmemh({prefix, "_input.hex"}, input_lines);
      // Two zero bits head every branch's field, so a line of ones marks the end
      count = 0;
      while (count < INPUT_LINES && input_lines[count] != {320{1'b1}}) begin
        for (int b = 0; b < 8; b++) begin
          if (input_lines[count][40 * b + 38 +: 2] != 2'b00) begin
            fail($sformatf("%s_input.hex line %0d: branch %0d field %h is not {2'b0, valid, first, carrier, data}",
                           prefix, count + 2, b, input_lines[count][40 * b +: 40]));
            return;
          end
        end
        count++;
      end

      for (int i = 0; i < WORD_LINES; i++) begin
        word_lines[i] = {76{1'b1}};
      end
      $readmemh({prefix, "_blocks.hex"}, word_lines);
      for (int i = 0; i < WORD_LINES && word_lines[i][75:72] != 4'hF; i++) begin
        if (word_lines[i][75:72] == 4'd0) begin
          file_words.push_back(word_lines[i]);
        end
      end
      note($sformatf("reference vectors %s: %0d input cycles, %0d words", name, count, file_words.size()));

      file_compare = 1'b1;
      latency_armed = 1'b1;
      for (int i = 0; i < count; i++) begin
        sample_t sample;
        sample.valid = input_lines[i][37];
        sample.first = input_lines[i][36];
        sample.carrier = input_lines[i][35:32];
        sample.data = input_lines[i][31:0];
        stimulus[0].push_back(sample);
      end
      drain(8000);
      latency_armed = 1'b0;
      file_compare = 1'b0;
      if (file_words.size() > 0) begin
        fail($sformatf("%0d words of the reference vectors never came out", file_words.size()));
      end

      for (int b = 0; b < 8; b++) begin
        status_lines[b] = '1;
      end
      $readmemh({prefix, "_status.hex"}, status_lines);
      check_status();
      if (status_lines[0] != {16'(model[0].malformed), 16'(board[0].skipped_total)}) begin
        fail($sformatf("reference vectors give status %h, the bench's model %0d malformed and %0d dropped",
                       status_lines[0], model[0].malformed, board[0].skipped_total));
      end
    endtask

    task test_idle();
      power_on();
      choose_carriers(2);
      configure_all();
      traffic_check(4);
      $display("FIGURE idle_from_ns %0.1f", real'(cycle + 200) * period_ns);
      core_cycles(3000);
      $display("FIGURE idle_to_ns %0.1f", real'(cycle) * period_ns);
      if (messages_seen != 0 && last_message_cycle > cycle - 2900) begin
        fail("a message left during the idle time");
      end
    endtask

    task test_random();
      power_on();
      choose_carriers(2 + seed % 3);
      configure_all();

      // Full load with random bo_ready
      ready_percent = 85;
      push_full_load(40);
      wait_inputs_sent();

      // Mixed traffic: gaps, disabled carriers, strays, runs of bo_ready low
      for (int b = 0; b < BRANCHES; b++) begin
        for (int n = 0; n < 30; n++) begin
          int pick;
          pick = rng.below(10);
          if (pick < 6) begin
            push_burst(b, any_carrier(b));
          end else if (pick == 6) begin
            push_burst(b, rng.below(CARRIERS));
          end else if (pick == 7) begin
            push_samples(b, any_carrier(b), rng.range(1, 3), 1'b0);
          end else begin
            push_idle(b, rng.range(1, 40));
          end
        end
      end
      for (int phase = 0; phase < 12; phase++) begin
        ready_percent = rng.range(20, 100);
        core_cycles(rng.range(20, 200));
      end
      wait_inputs_sent();
      ready_percent = 100;
      core_cycles(1500);

      // A closing round makes every carrier report the blocks it lost
      for (int b = 0; b < BRANCHES; b++) begin
        foreach (carriers[b][i]) begin
          push_burst(b, carriers[b][i]);
        end
      end
      drain(4000);
      check_status();
    endtask

    task test_resets();
      logic [31:0] flits [$];
      logic [31:0] replies [$];
      longint first_edge;
      power_on();
      choose_carriers(3);
      configure_all();
      traffic_check(6);

      // Core reset alone in mid-traffic, and a burst sampled at edge 3 after it, where edge 1 is
      // the first rising edge that samples the reset high. That burst finds the core's
      // configuration still cleared, so it is dropped.
      push_full_load(12);
      core_cycles(150);
      core_reset(40.0);
      first_edge = cycle + 1;
      for (int b = 0; b < BRANCHES; b++) begin
        stimulus[b].delete();
        push_burst(b, carriers[b][0]);
      end
      defer_inputs();
      after_edge(first_edge);
      queue_deferred(1);
      after_edge(first_edge + 2);
      check_reset_burst(first_edge, first_edge + 2, 1'b0);
      core_cycles(37);
      wait_config_idle();
      apply_config_to_models();
      check_ring_registers();
      traffic_check(6);
      check_status();

      // Ring reset alone in mid-traffic. The core keeps its configuration until the defaults
      // arrive, so we stop starting bursts when the reset ends. A flit sampled at the second
      // edge after the reset is ignored and one at the third is performed.
      push_full_load(12);
      core_cycles(150);
      @(posedge ring_clk);
      #(2.5 * 1ns);
      ring_rst_n = 1'b0;
      clear_ring_shadow();
      #(40.0 * 1ns);
      ring_rst_n = 1'b1;
      for (int b = 0; b < BRANCHES; b++) begin
        stimulus[b].delete();
      end
      ring_received.delete();
      ring_send.push_back(33'd0);
      ring_send.push_back({1'b1, make_flit(1'b1, 0, REG_SCRATCH, 16'h1111)});
      ring_send.push_back({1'b1, make_flit(1'b1, NODES - 1, REG_SCRATCH, 16'h2222)});
      ring_cycles(30);
      if (ring_received.size() != 1 || !reply_ok(make_flit(1'b1, NODES - 1, REG_SCRATCH, 16'h2222), ring_received[0], 1'b1)) begin
        fail($sformatf("after a ring reset %0d flits came back (expected only the one at the third edge)",
                       ring_received.size()));
      end
      ring_received.delete();
      scratch[NODES - 1] = 16'h2222;
      check_scratch();
      drain(4000);
      wait_config_idle();
      apply_config_to_models();
      for (int b = 0; b < BRANCHES; b++) begin
        push_burst(b, carriers[b][0]);
      end
      drain(400);
      choose_carriers(2);
      configure_all();
      traffic_check(4);

      // R3: each reset alone after an odd and an even number of configuration transfers
      for (int round = 0; round < 4; round++) begin
        for (int w = 0; w <= round % 2; w++) begin
          for (int b = 0; b < BRANCHES; b++) begin
            enable_register[b] = enable_register[b] ^ (16'd1 << ((2 * b + 7) % CARRIERS));
          end
          write_enables();
          wait_config_idle();
          apply_config_to_models();
        end
        if (round < 2) begin
          core_reset(40.0);
          core_cycles(4);
          wait_config_idle();
          apply_config_to_models();
          check_ring_registers();
        end else begin
          ring_reset(40.0);
          ring_cycles(4);
          wait_config_idle();
          apply_config_to_models();
          check_ring_registers();
          // The defaults are in force: a burst of a formerly enabled carrier is dropped
          for (int b = 0; b < BRANCHES; b++) begin
            push_burst(b, carriers[b][0]);
          end
          drain(400);
          choose_carriers(2);
          configure_all();
        end
        for (int b = 0; b < BRANCHES; b++) begin
          for (int c = 0; c < CARRIERS; c++) begin
            if (enable_register[b][c]) begin
              push_burst(b, c);
            end
          end
        end
        drain(2000);
      end

      // Both resets together at the minimum length in mid-traffic
      push_full_load(10);
      core_cycles(120);
      both_resets(40.0);
      for (int b = 0; b < BRANCHES; b++) begin
        stimulus[b].delete();
      end
      core_cycles(8);
      ring_cycles(3);
      wait_config_idle();
      apply_config_to_models();
      choose_carriers(3);
      configure_all();
      traffic_check(6);
      check_status();
      flits.delete();
      replies.delete();

      // Both sides of the edge at which the configuration returns, with the release in the
      // first and in the second half of a cycle
      reset_release_case(0.25, 3);
      reset_release_case(0.25, 4);
      reset_release_case(0.75, 3);
      reset_release_case(0.75, 4);
      check_status();
    endtask

    // A core reset alone in mid-traffic, released at release_phase of a cycle, and a burst whose
    // first sample is sampled at edge target after the release. The ring node raised its request
    // during the reset, so the configuration is in force again from edge 4. A burst at edge 3 is
    // dropped and one at edge 4 is taken.
    task reset_release_case(input real release_phase, input int target);
      longint first_edge;
      push_full_load(6);
      core_cycles(100);
      core_reset_at(release_phase);
      first_edge = cycle + 1;
      for (int b = 0; b < BRANCHES; b++) begin
        stimulus[b].delete();
      end
      after_edge(first_edge);
      for (int b = 0; b < BRANCHES; b++) begin
        push_idle(b, target - 2);
        push_burst(b, carriers[b][0]);
      end
      after_edge(first_edge + 2);
      if (target == 4) begin
        apply_config_to_models();
      end
      after_edge(first_edge + target - 1);
      check_reset_burst(first_edge, first_edge + target - 1, target == 4);
      core_cycles(40);
      wait_config_idle();
      apply_config_to_models();
      check_ring_registers();
      traffic_check(2);
    endtask

    // Resets at every offset through a configuration transfer
    task test_transfer();
      int offsets;
      power_on();
      choose_carriers(2);
      configure_all();
      traffic_check(2);
      // One reset per core cycle over ten and a half ring cycles from the write's arrival at its
      // node, which covers the whole four-phase transfer on both sides. Each start is a quarter
      // period after a core edge counted from the launching ring edge, because the phase between
      // the clocks drifts at a period that does not divide 10 ns.
      offsets = int'($floor(105.0 / period_ns + 0.5));
      for (int kind = 0; kind < 2; kind++) begin
        transfer_starts[kind].delete();
        repeat (offsets) begin
          transfer_starts[kind].push_back(0);
        end
      end
      for (int kind = 0; kind < 2; kind++) begin
        for (int k = 0; k < offsets; k++) begin
          int branch;
          int carrier;
          int arrival;
          longint launch_edge;
          logic [31:0] flits [$];
          branch = (k + 3 * kind) % BRANCHES;
          carrier = (2 * branch + 7) % CARRIERS;
          enable_register[branch] = enable_register[branch] ^ (16'd1 << carrier);
          flits.push_back(make_flit(1'b1, branch + FIRST_BRANCH_HOP, REG_CARRIER_ENABLE, enable_register[branch]));
          ring_received.delete();
          @(negedge ring_clk);
          ring_send.push_back({1'b1, flits[0]});
          launch_edge = cycle;
          arrival = int'($floor((real'(branch + FIRST_BRANCH_HOP + 1) * 10.0 + 0.1) / period_ns));
          after_edge(launch_edge + arrival + k);
          count_transfer_start(kind, int'(cycle - launch_edge) - arrival);
          if (kind == 0) begin
            core_rst_n = 1'b0;
            #(40.0 * 1ns);
            core_rst_n = 1'b1;
          end else begin
            ring_rst_n = 1'b0;
            clear_ring_shadow();
            #(40.0 * 1ns);
            ring_rst_n = 1'b1;
          end
          ring_cycles(24);
          // A write refused during a core reset leaves the register as it was
          if (kind == 0 && (ring_received.size() != 1 || !ring_received[0][30])) begin
            enable_register[branch] = enable_register[branch] ^ (16'd1 << carrier);
          end
          ring_received.delete();
          core_cycles(4);
          wait_config_idle();
          apply_config_to_models();
          check_enables();
          if (kind == 1) begin
            for (int b = 0; b < BRANCHES; b++) begin
              push_burst(b, 2 * b);
            end
            drain(400);
            choose_carriers(2);
            enable_register[branch][carrier] = 1'b1;
            configure_all();
          end
          for (int b = 0; b < BRANCHES; b++) begin
            push_burst(b, 2 * b);
            push_burst(b, (2 * b + 7) % CARRIERS);
          end
          drain(1000);
        end
      end
      check_status();
      report_transfer_starts();
    endtask

    function void count_transfer_start(input int kind, input int index);
      if (index < 0 || index >= transfer_starts[kind].size()) begin
        fail($sformatf("a transfer step started in cycle %0d of a sweep of %0d", index, transfer_starts[kind].size()));
      end else begin
        transfer_starts[kind][index]++;
      end
    endfunction

    function void report_transfer_starts();
      for (int kind = 0; kind < 2; kind++) begin
        int covered;
        string missing;
        covered = 0;
        missing = "";
        foreach (transfer_starts[kind][c]) begin
          if (transfer_starts[kind][c] > 0) begin
            covered++;
          end else begin
            missing = {missing, $sformatf(" %0d", c)};
          end
        end
        $display("transfer %s: %0d of %0d core cycles of the sweep got a reset start (cycles 0 to %0d %s)",
                 (kind == 0) ? "core" : "ring", covered, transfer_starts[kind].size(), transfer_starts[kind].size() - 1,
                 "after the write reaches its node");
        if (covered != transfer_starts[kind].size()) begin
          fail($sformatf("transfer %s: no reset start in cycle%s", (kind == 0) ? "core" : "ring", missing));
        end
      end
    endfunction

    // R5: each kind of malformed burst, followed at once by back-to-back bursts of other carriers
    task test_malformed();
      int lengths [4] = '{1, 7, 16, 31};
      power_on();
      run_reference_vectors("directed");
      choose_carriers(3);
      configure_all();
      traffic_check(3);

      // Every carrier enabled, and the malformed carrier moves through all sixteen, because
      // the history valid bits and their clears are kept per carrier
      for (int b = 0; b < BRANCHES; b++) begin
        enable_register[b] = 16'hFFFF;
      end
      write_enables();
      wait_config_idle();
      apply_config_to_models();
      for (int kind = 0; kind < 4; kind++) begin
        for (int l = 0; l < 4; l++) begin
          for (int b = 0; b < BRANCHES; b++) begin
            int bad;
            int other;
            int third;
            bad = (4 * kind + l + 2 * b) % CARRIERS;
            other = (bad + 5) % CARRIERS;
            third = (bad + 11) % CARRIERS;
            push_burst(b, other);
            push_burst(b, bad);
            case (kind)
              0: begin
                push_samples(b, bad, lengths[l], 1'b1);
                push_idle(b, 1);
              end
              1: begin
                push_samples(b, bad, lengths[l], 1'b1);
              end
              2: begin
                push_samples(b, bad, lengths[l], 1'b1);
                push_samples(b, other, 1, 1'b0);
              end
              default: begin
                push_burst(b, bad);
                push_samples(b, bad, lengths[l] % 3 + 1, 1'b0);
              end
            endcase
            push_burst(b, other);
            push_burst(b, third);
            push_burst(b, other);
            push_burst(b, bad);
            push_burst(b, third);
          end
        end
        drain(4000);
      end
      check_status();
    endtask

    // R1: one write to each node in turn, reads of every node, hop counts past the last node
    task check_scratch();
      logic [31:0] flits [$];
      logic [31:0] replies [$];
      for (int n = 0; n < NODES; n++) begin
        flits.push_back(make_flit(1'b0, n, REG_SCRATCH, 16'd0));
      end
      ring_batch(flits, replies);
      for (int n = 0; n < NODES; n++) begin
        if (!reply_ok(flits[n], replies[n], 1'b0) || replies[n][15:0] != scratch[n]) begin
          fail($sformatf("SCRATCH of node %0d reads %h, expected %h", n, replies[n], scratch[n]));
        end
      end
    endtask

    task test_ring();
      logic [31:0] flits [$];
      logic [31:0] replies [$];
      logic [31:0] reply;
      power_on();

      for (int n = 0; n < NODES; n++) begin
        flits.push_back(make_flit(1'b0, n, REG_NODE_ID, 16'd0));
      end
      ring_batch(flits, replies);
      for (int n = 0; n < NODES; n++) begin
        if (!reply_ok(flits[n], replies[n], 1'b0) || replies[n][15:0] != ((n < FIRST_BRANCH_HOP) ? TOP_NODE_ID : BRANCH_NODE_ID)) begin
          fail($sformatf("NODE_ID of node %0d reads %h", n, replies[n]));
        end
      end
      check_scratch();

      for (int n = 0; n < NODES; n++) begin
        logic [15:0] value;
        value = 16'hA000 ^ 16'(n * 16'h0111) ^ 16'(seed);
        ring_access(1'b1, n, REG_SCRATCH, value, reply);
        if (!reply_ok(make_flit(1'b1, n, REG_SCRATCH, value), reply, 1'b1)) begin
          fail($sformatf("SCRATCH write to node %0d came back as %h", n, reply));
        end
        scratch[n] = value;
        check_scratch();
      end

      // The complement, so that every SCRATCH bit is seen both high and low
      for (int n = 0; n < NODES; n++) begin
        ring_access(1'b1, n, REG_SCRATCH, ~scratch[n], reply);
        if (!reply_ok(make_flit(1'b1, n, REG_SCRATCH, ~scratch[n]), reply, 1'b1)) begin
          fail($sformatf("SCRATCH write to node %0d came back as %h", n, reply));
        end
        scratch[n] = ~scratch[n];
      end
      check_scratch();

      // Hop counts 9 to 15 address no node and come back less nine, done clear
      flits.delete();
      for (int hop = NODES; hop < 16; hop++) begin
        flits.push_back(make_flit(1'(hop % 2), hop, REG_SCRATCH, 16'(16'h5A00 + hop)));
      end
      ring_batch(flits, replies);
      foreach (flits[i]) begin
        if (replies[i] != {flits[i][31], 1'b0, 4'(flit_hop(flits[i]) - NODES), flits[i][25:0]}) begin
          fail($sformatf("flit %h to no node came back as %h", flits[i], replies[i]));
        end
      end
      check_scratch();

      // Unknown registers read zero and ignore writes; NODE_ID ignores writes
      flits.delete();
      flits.push_back(make_flit(1'b1, NODES / 2, 10'h3A5, 16'hFFFF));
      flits.push_back(make_flit(1'b0, NODES / 2, 10'h3A5, 16'h1234));
      flits.push_back(make_flit(1'b1, NODES - 1, REG_NODE_ID, 16'h0000));
      flits.push_back(make_flit(1'b0, NODES - 1, REG_NODE_ID, 16'h0000));
      flits.push_back(make_flit(1'b0, 0, 10'h005, 16'h0000));
      ring_batch(flits, replies);
      if (!reply_ok(flits[0], replies[0], 1'b1) || !reply_ok(flits[1], replies[1], 1'b0) || replies[1][15:0] != 16'd0) begin
        fail($sformatf("unknown register: write came back %h, read %h", replies[0], replies[1]));
      end
      if (!reply_ok(flits[3], replies[3], 1'b0) || replies[3][15:0] != BRANCH_NODE_ID) begin
        fail($sformatf("NODE_ID after a write reads %h", replies[3]));
      end
      if (!reply_ok(flits[4], replies[4], 1'b0) || replies[4][15:0] != 16'd0) begin
        fail($sformatf("unknown register 0x005 reads %h", replies[4]));
      end

      // While the core is in reset the node refuses: done clear and hop 15
      @(posedge core_clk);
      #(period_ns * 0.25 * 1ns);
      core_rst_n = 1'b0;
      ring_cycles(30);
      flits.delete();
      for (int b = 0; b < BRANCHES; b++) begin
        flits.push_back(make_flit(1'b1, b + FIRST_BRANCH_HOP, REG_SCRATCH, 16'hDEAD));
        flits.push_back(make_flit(1'b0, b + FIRST_BRANCH_HOP, REG_CONFIG_BUSY, 16'h0000));
      end
      ring_batch(flits, replies);
      for (int b = 0; b < BRANCHES; b++) begin
        for (int i = 0; i < 2; i++) begin
          logic [31:0] request;
          request = flits[2 * b + i];
          if (replies[2 * b + i] != {request[31], 1'b0, 4'(16 - BRANCHES + b), request[25:0]}) begin
            fail($sformatf("flit %h to branch %0d in core reset came back as %h, expected hop %0d and done clear",
                           request, b, replies[2 * b + i], 16 - BRANCHES + b));
          end
        end
      end
      core_cycles(3);
      #(period_ns * 0.25 * 1ns);
      core_rst_n = 1'b1;
      core_cycles(8);
      wait_config_idle();
      check_scratch();

      // Traffic after all of it
      choose_carriers(2);
      configure_all();
      traffic_check(4);
    endtask

    // A CARRIER_ENABLE write that flips carrier, and a burst of that carrier whose first sample
    // is sampled at edge k+2+offset, where edge k sees the request. The new enable is in force
    // from edge k+2 with the gate held open by a stray sample, and from edge k+3 with it closed.
    task config_probe(input int carrier, input logic held_open, input int offset);
      logic [31:0] flits [$];
      logic [31:0] replies [$];
      longint seen_edge;
      longint force_edge;

      drain(1000);
      wait_config_idle();
      core_cycles(16);
      enable_register[0][carrier] = ~enable_register[0][carrier];
      flits.push_back(make_flit(1'b1, FIRST_BRANCH_HOP, REG_CARRIER_ENABLE, enable_register[0]));
      fork
        begin
          ring_batch(flits, replies);
        end
        begin
          wait (ring_in_valid === 1'b1);
          // The node performs the write at the next ring edge and raises the request at the one after
          @(posedge ring_clk);
          @(posedge ring_clk);
          seen_edge = cycle + 2;
          force_edge = seen_edge + (held_open ? 2 : 3);
          if (held_open) begin
            after_edge(seen_edge - 1);
            push_samples(0, (carrier + 8) % CARRIERS, 1, 1'b0);
          end
          after_edge(seen_edge + 1 + offset);
          push_burst(0, carrier);
          after_edge(force_edge - 1);
          apply_config_to_models();
        end
      join
      if (!reply_ok(flits[0], replies[0], 1'b1)) begin
        fail($sformatf("CARRIER_ENABLE write %h came back as %h", flits[0], replies[0]));
      end
      drain(1000);
    endtask

    // The same write with the gate held open by a stray sample taken 4 to 7 edges before edge k.
    // Only the full hold of 8 cycles after that sample keeps the gate open in cycle k+1 and brings
    // the new enable in at edge k+2. With a shorter hold it comes in one edge later.
    task early_stray_probe(input int carrier, input int offset);
      logic [31:0] flits [$];
      logic [31:0] replies [$];
      longint stray_edge = 0;
      longint seen_edge = 0;

      drain(1000);
      wait_config_idle();
      core_cycles(16);
      enable_register[0][carrier] = ~enable_register[0][carrier];
      flits.push_back(make_flit(1'b1, FIRST_BRANCH_HOP, REG_CARRIER_ENABLE, enable_register[0]));
      fork
        begin
          ring_batch(flits, replies);
        end
        begin
          wait (ring_in_valid === 1'b1);
          @(posedge ring_clk);
          stray_edge = cycle + 5;
          after_edge(stray_edge - 1);
          push_samples(0, (carrier + 8) % CARRIERS, 1, 1'b0);
          @(posedge ring_clk);
          seen_edge = cycle + 2;
          if (seen_edge - stray_edge < 4 || seen_edge - stray_edge > 7) begin
            fail($sformatf("stray sample at edge %0d, %0d edges before the request at edge %0d", stray_edge,
                           seen_edge - stray_edge, seen_edge));
          end
          after_edge(seen_edge + 1 + offset);
          push_burst(0, carrier);
          after_edge(seen_edge + 1);
          apply_config_to_models();
        end
      join
      if (!reply_ok(flits[0], replies[0], 1'b1)) begin
        fail($sformatf("CARRIER_ENABLE write %h came back as %h", flits[0], replies[0]));
      end
      drain(1000);
    endtask

    // R2, R10 and an enable while a write-back is pending
    task test_gate();
      power_on();
      choose_carriers(3);
      configure_all();
      traffic_check(3);
      core_cycles(300);

      // R2: enable a carrier while the branch is idle, then its burst as the first traffic
      for (int b = 0; b < BRANCHES; b++) begin
        enable_register[b][(2 * b + 12) % CARRIERS] = 1'b1;
      end
      write_enables();
      wait_config_idle();
      apply_config_to_models();
      core_cycles(300);
      for (int b = 0; b < BRANCHES; b++) begin
        push_burst(b, (2 * b + 12) % CARRIERS);
      end
      drain(1000);
      core_cycles(300);

      // R2: and disable one
      for (int b = 0; b < BRANCHES; b++) begin
        enable_register[b][carriers[b][1]] = 1'b0;
      end
      write_enables();
      wait_config_idle();
      apply_config_to_models();
      core_cycles(300);
      for (int b = 0; b < BRANCHES; b++) begin
        push_burst(b, carriers[b][1]);
        push_burst(b, carriers[b][0]);
      end
      drain(1000);
      for (int b = 0; b < BRANCHES; b++) begin
        enable_register[b][carriers[b][1]] = 1'b1;
      end
      write_enables();
      wait_config_idle();
      apply_config_to_models();

      // R10 in the quantizer, for each carrier in turn: the carrier alone is enabled again while
      // it is still the last one through the back half, and its next block has the exponent of
      // the one before, so only the enable clears the errors that it carries over.
      for (int b = 0; b < BRANCHES; b++) begin
        for (int c = 0; c < CARRIERS; c++) begin
          profile_register[b][c] = 8'h93;
        end
      end
      configure_all();
      for (int step = 0; step < CARRIERS; step++) begin
        for (int b = 0; b < BRANCHES; b++) begin
          enable_register[b] = 16'd1 << ((step + 2 * b) % CARRIERS);
        end
        write_enables();
        wait_config_idle();
        apply_config_to_models();
        for (int b = 0; b < BRANCHES; b++) begin
          push_level_burst(b, (step + 2 * b) % CARRIERS, 16'd3000, 16'hF63C);
          push_level_burst(b, (step + 2 * b) % CARRIERS, 16'd3000, 16'hF63C);
        end
        drain(1000);
        for (int b = 0; b < BRANCHES; b++) begin
          enable_register[b] = 16'd0;
        end
        write_enables();
        wait_config_idle();
        apply_config_to_models();
        for (int b = 0; b < BRANCHES; b++) begin
          enable_register[b] = 16'd1 << ((step + 2 * b) % CARRIERS);
        end
        write_enables();
        wait_config_idle();
        apply_config_to_models();
        for (int b = 0; b < BRANCHES; b++) begin
          push_level_burst(b, (step + 2 * b) % CARRIERS, 16'd3000, 16'hF63C);
        end
        drain(1000);
      end
      choose_carriers(3);
      configure_all();

      // R10 and the pending write-back: carrier A is last in the filter, is disabled, and is
      // enabled again at a time that the sweep moves across the first burst of carrier B.
      for (int d = 0; d < 32; d++) begin
        for (int b = 0; b < BRANCHES; b++) begin
          push_burst(b, carriers[b][2]);
          push_burst(b, carriers[b][0]);
        end
        drain(1000);
        core_cycles(100);
        for (int b = 0; b < BRANCHES; b++) begin
          enable_register[b][carriers[b][0]] = 1'b0;
        end
        write_enables();
        wait_config_idle();
        apply_config_to_models();
        core_cycles(100);
        for (int b = 0; b < BRANCHES; b++) begin
          enable_register[b][carriers[b][0]] = 1'b1;
        end
        apply_config_to_models();
        fork
          begin
            write_enables();
          end
          begin
            core_cycles(4 * d);
            for (int b = 0; b < BRANCHES; b++) begin
              push_burst(b, carriers[b][1]);
              push_burst(b, carriers[b][2]);
            end
          end
        join
        wait_config_idle();
        core_cycles(100);
        for (int b = 0; b < BRANCHES; b++) begin
          push_burst(b, carriers[b][0]);
        end
        drain(1000);
      end

      // A transfer to an idle branch takes one cycle more, because its wake opens the gate first.
      // Each burst starts on one side of the edge at which the new enable comes into force.
      config_probe(5, 1'b0, 0);
      config_probe(5, 1'b0, 0);
      config_probe(5, 1'b0, 1);
      config_probe(5, 1'b0, 1);
      config_probe(5, 1'b1, 0);
      config_probe(5, 1'b1, 0);
      config_probe(5, 1'b1, -1);
      config_probe(5, 1'b1, -1);
      check_status();

      // Gate held open by an earlier stray
      early_stray_probe(5, 0);
      early_stray_probe(5, 0);
      early_stray_probe(5, -1);
      early_stray_probe(5, -1);
      check_status();
    endtask

    // Full load with bo_ready held low for a while, then a closing round that makes every
    // carrier report the blocks it lost
    task stall_round(input int periods, input int low_cycles);
      push_full_load(periods);
      ready_hold_low = 1'b1;
      core_cycles(low_cycles);
      ready_hold_low = 1'b0;
      wait_inputs_sent();
      core_cycles(1000);
      for (int b = 0; b < BRANCHES; b++) begin
        foreach (carriers[b][i]) begin
          push_burst(b, carriers[b][i]);
        end
      end
      drain(4000);
    endtask

    // R6: bo_ready low short of the queue's capacity and past it at full load, then released
    task test_drops();
      power_on();
      choose_carriers(3);
      carriers[0].delete();
      carriers[0].push_back(0);
      configure_all();
      traffic_check(2);

      // 600 cycles fill less than the 25-block queue, so no block may be lost
      stall_round(24, 600);
      for (int b = 0; b < BRANCHES; b++) begin
        if (board[b].skipped_total != 0) begin
          fail($sformatf("branch %0d dropped %0d blocks while its queue had room", b, board[b].skipped_total));
        end
      end

      stall_round(200, 5200);
      if (board[0].skipped[0] < DROP_LIMIT) begin
        fail($sformatf("branch 0 carrier 0 lost only %0d blocks, the test needs %0d or more", board[0].skipped[0],
                       DROP_LIMIT));
      end
      for (int b = 0; b < BRANCHES; b++) begin
        note($sformatf("branch %0d: %0d blocks dropped", b, board[b].skipped_total));
      end
      check_status();

      // Two short stalls one block period apart, so that STATUS_DROPPED is odd after one of them
      stall_round(40, 944);
      check_status();
      stall_round(40, 976);
      check_status();
    endtask

  endclass

  iqc_branch_sequences run = new;

  // Clocks: the ring clock has an odd phase that the seed moves
  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    period_ns = 1.25;
    seed = 1;
    test_name = "workload";
    cases_folder = "tests/cases";
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    ring_phase_ns = 0.337 + 0.583 * real'(seed % 16);
    fork
      forever begin
        #(period_ns * 0.5 * 1ns);
        core_clk = ~core_clk;
      end
      begin
        #(ring_phase_ns * 1ns);
        forever begin
          ring_clk = 1'b1;
          #(5.0 * 1ns);
          ring_clk = 1'b0;
          #(5.0 * 1ns);
        end
      end
    join_none
  end

  // A ring edge on a core edge would leave what each side samples to the order in which the
  // simulator runs the two, so a seed and period that give one are refused
  always @(posedge core_clk) begin
    core_rise_ns = $realtime;
    if (started && core_rise_ns == ring_rise_ns) begin
      run.fail("a ring edge meets a core edge at this seed and period");
    end
  end

  always @(posedge ring_clk) begin
    ring_rise_ns = $realtime;
    if (started && ring_rise_ns == core_rise_ns) begin
      run.fail("a ring edge meets a core edge at this seed and period");
    end
  end

  // Model update at the edge that samples the inputs. A port takes a transfer from the
  // third edge at which its reset is seen released.
  always @(posedge core_clk) begin
    if (started) begin
      update_models();
      gate.core_edge(driven[0], core_rst_n, gate_moved);
    end
  end

  function automatic void update_models();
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
  endfunction

  // Branch inputs and bo_ready change on the falling edge
  always @(negedge core_clk) begin
    if (started) begin
      drive_inputs();
    end
  end

  function automatic void drive_inputs();
    logic ready;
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

    ready = !ready_hold_low && (rng.below(100) < ready_percent);
    bo_ready = ready;
    if (!ready) begin
      ready_low_edge = cycle + 1;
    end
    gate_moved = bo_valid && ready && bo_last;
    check_gate();

    if (!core_rst_n || !(&core_seen)) begin
      word_index = 0;
      offered = 1'b0;
      moved_known = 1'b0;
    end else begin
      run.output_rules();
      run.idle_output_rules();
      if (bo_valid && ready) begin
        run.take_word();
        moved_known = 1'b1;
        moved_last = bo_last;
        moved_carrier = bo_carrier;
        moved_data = bo_data;
      end
      offered = bo_valid && !ready;
      offered_data = bo_data;
      offered_carrier = bo_carrier;
      offered_last = bo_last;
    end
  endfunction

  // Gate enable in the middle of every core cycle, where a build binds the probe
  function automatic void check_gate();
    if (gate_probes == 0 || !gate.known) begin
      return;
    end
    gate_cycles++;
    if (gate_probe_enable !== gate.enable) begin
      gate_mismatches++;
      $error("cycle %0d: branch gate enable %b, the gate model expects %b", cycle, gate_probe_enable, gate.enable);
      run.fail("branch gate enable differs from the gate model");
    end
  endfunction

  // Ring: flits change on the falling edge of ring_clk
  always @(posedge ring_clk) begin
    if (started) begin
      count_flits();
      gate.ring_edge(ring_in_valid, ring_in_data, ring_rst_n);
    end
  end

  function automatic void count_flits();
    ring_cycle = ring_cycle + 1;
    if (!ring_rst_n) begin
      ring_outstanding = 0;
    end else if (ring_driven && (&ring_seen[1:0])) begin
      ring_outstanding = ring_outstanding + 1;
    end
    ring_seen = {ring_seen[1:0], ring_rst_n};
  endfunction

  always @(negedge ring_clk) begin
    if (started) begin
      drive_ring();
    end
  end

  function automatic void drive_ring();
    logic [32:0] entry;
    if (ring_rst_n && ring_out_valid) begin
      if (ring_outstanding == 0) begin
        run.fail($sformatf("unexpected flit %h on ring_out", ring_out_data));
      end else begin
        ring_outstanding = ring_outstanding - 1;
        ring_received.push_back(ring_out_data);
      end
    end
    entry = '0;
    if (ring_send.size() > 0) begin
      entry = ring_send.pop_front();
    end
    ring_driven = entry[32];
    ring_in_valid = entry[32];
    ring_in_data = entry[31:0];
  endfunction

  // Watchdog
  initial begin
    watchdog_cycles = 600000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    #(1ns);
    while (cycle < watchdog_cycles) begin
      @(posedge core_clk);
    end
    $display("ERROR watchdog: %0d cycles", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin
    error_count = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bo_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 32'd0;
    ring_driven = 1'b0;
    ring_outstanding = 0;
    ready_percent = 100;
    ready_hold_low = 1'b0;
    word_index = 0;
    latency_armed = 1'b0;
    latency_worst = 0;
    ready_low_edge = 0;
    exact_latency_blocks = 0;
    moved_known = 1'b0;
    offered = 1'b0;
    messages_seen = 0;
    last_message_cycle = 0;
    window_armed = 1'b0;
    file_compare = 1'b0;
    core_rise_ns = -1.0;
    ring_rise_ns = -1.0;
    for (int kind = 0; kind < 2; kind++) begin
      transfer_starts[kind].delete();
    end
    for (int b = 0; b < BRANCHES; b++) begin
      deferred[b].delete();
      driven[b] = IDLE_SAMPLE;
      bi_valid[b] = 1'b0;
      bi_first[b] = 1'b0;
      bi_carrier[b] = 4'd0;
      bi_data[b] = 32'd0;
    end
    #(0.001 * 1ns);
    rng = new(seed);
    for (int b = 0; b < BRANCHES; b++) begin
      board[b] = new($sformatf("branch %0d", b));
      model[b] = new(board[b]);
    end
    run.clear_ring_shadow();
    started = 1'b1;

    case (test_name)
      "workload": run.test_workload();
      "idle": run.test_idle();
      "random": run.test_random();
      "resets": run.test_resets();
      "transfer": run.test_transfer();
      "malformed": run.test_malformed();
      "ring": run.test_ring();
      "gate": run.test_gate();
      "drops": run.test_drops();
      default: run.fail($sformatf("unknown test %s", test_name));
    endcase

    run.core_cycles(50);
    $display("test %s seed %0d: %0d cycles, %0d messages, %0d errors", test_name, seed, cycle, messages_seen,
             error_count);
    $display("latency: %0d blocks of bursts that found the partition empty, each checked for exactly %0d cycles",
             exact_latency_blocks, BLOCK_LATENCY);
    if (gate_probes == 0) begin
      $display("gate: no probe in this build, so the enable was not compared");
    end else begin
      $display("gate: enable compared in %0d cycles, %0d mismatches", gate_cycles, gate_mismatches);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
