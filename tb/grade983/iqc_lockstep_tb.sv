// Lockstep testbench: the grade's partition beside release 1.3's, on the same inputs
//
// Both partitions see the same bursts, ring flits, resets and output backpressure, and every
// output of the two is compared in the middle of every cycle of its clock. Release 1.3's copy
// is built from the released RTL with every module name prefixed by r13_. Nothing is judged
// against a model here, so the stimulus is free to mix legal and malformed traffic.
module iqc_lockstep_tb;

  import iqc_tb_pkg::*;

  // Ports, shared inputs and one set of outputs per partition
  logic        core_clk;
  logic        ring_clk;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        bi_valid;
  logic        bi_first;
  logic [3:0]  bi_carrier;
  logic [31:0] bi_data;
  logic        bo_ready;
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        scan_en;
  logic [8:0]  scan_in;

  logic        grade_bo_valid;
  logic        grade_bo_last;
  logic [3:0]  grade_bo_carrier;
  logic [63:0] grade_bo_data;
  logic        grade_ring_out_valid;
  logic [31:0] grade_ring_out_data;
  logic [8:0]  grade_scan_out;

  logic        release_bo_valid;
  logic        release_bo_last;
  logic [3:0]  release_bo_carrier;
  logic [63:0] release_bo_data;
  logic        release_ring_out_valid;
  logic [31:0] release_ring_out_data;
  logic [8:0]  release_scan_out;

  iqc_branch u_grade (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .bi_valid       (bi_valid),
    .bi_first       (bi_first),
    .bi_carrier     (bi_carrier),
    .bi_data        (bi_data),
    .bo_valid       (grade_bo_valid),
    .bo_ready       (bo_ready),
    .bo_last        (grade_bo_last),
    .bo_carrier     (grade_bo_carrier),
    .bo_data        (grade_bo_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (grade_ring_out_valid),
    .ring_out_data  (grade_ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (grade_scan_out)
  );

  r13_iqc_branch u_release (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .bi_valid       (bi_valid),
    .bi_first       (bi_first),
    .bi_carrier     (bi_carrier),
    .bi_data        (bi_data),
    .bo_valid       (release_bo_valid),
    .bo_ready       (bo_ready),
    .bo_last        (release_bo_last),
    .bo_carrier     (release_bo_carrier),
    .bo_data        (release_bo_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (release_ring_out_valid),
    .ring_out_data  (release_ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (release_scan_out)
  );

  // Run control
  real         period_ns;
  real         ring_phase_ns;
  int          seed;
  int          bursts;
  logic        strict;
  string       comparison;
  iqc_random   rng;
  logic        started;
  longint      core_compared;
  longint      ring_compared;
  longint      blocks_seen;
  longint      words_seen;
  longint      flits_seen;
  int          mismatches;
  int          core_resets;
  int          ring_resets;
  int          malformed_sent;
  logic [15:0] carriers_sent;
  longint      forwarded;
  longint      bypassed;

  // How often a new block takes its errors from the block ahead of it in the quantizer
  always @(posedge core_clk) begin
    if (started && u_grade.u_back.u_quantizer.block_first && !u_grade.u_back.u_quantizer.block_clear) begin
      forwarded += u_grade.u_back.u_quantizer.forward_ahead;
      bypassed += u_grade.u_back.u_quantizer.store_ahead;
    end
  end

  initial begin
    period_ns = 1.016;
    seed = 1;
    bursts = 600;
    strict = 1'b1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bursts=%d", bursts));
    comparison = "every output compared";
    if ($test$plusargs("loose")) begin
      strict = 1'b0;
      comparison = "data compared where valid";
    end
    rng = new(seed);
    ring_phase_ns = 0.29 + 0.61 * real'(seed % 16);
  end

  // Clocks
  initial begin
    core_clk = 1'b0;
    #(0.01 * 1ns);
    forever begin
      #(period_ns * 0.5 * 1ns);
      core_clk = ~core_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(1.0 * 1ns);
    #(ring_phase_ns * 1ns);
    forever begin
      ring_clk = 1'b1;
      #(5.0 * 1ns);
      ring_clk = 1'b0;
      #(5.0 * 1ns);
    end
  end

  // Comparison in the middle of each cycle
  function automatic void mismatch(input string what);
    mismatches++;
    if (mismatches <= 10) begin
      $display("MISMATCH at core cycle %0d, ring cycle %0d: %s", core_compared, ring_compared, what);
    end
  endfunction

  always @(negedge core_clk) begin
    if (started) begin
      core_compared++;
      if (grade_bo_valid !== release_bo_valid || grade_bo_last !== release_bo_last) begin
        mismatch($sformatf("bo_valid/bo_last %b%b, release 1.3 %b%b", grade_bo_valid, grade_bo_last,
                           release_bo_valid, release_bo_last));
      end
      if ((strict || release_bo_valid) && (grade_bo_carrier !== release_bo_carrier || grade_bo_data !== release_bo_data)) begin
        mismatch($sformatf("bo_carrier %h bo_data %h, release 1.3 %h %h", grade_bo_carrier, grade_bo_data,
                           release_bo_carrier, release_bo_data));
      end
      if (strict && grade_scan_out !== release_scan_out) begin
        mismatch($sformatf("scan_out %h, release 1.3 %h", grade_scan_out, release_scan_out));
      end
      if (release_bo_valid && bo_ready) begin
        words_seen++;
        if (release_bo_last) begin
          blocks_seen++;
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (started) begin
      ring_compared++;
      if (grade_ring_out_valid !== release_ring_out_valid) begin
        mismatch($sformatf("ring_out_valid %b, release 1.3 %b", grade_ring_out_valid, release_ring_out_valid));
      end
      if ((strict || release_ring_out_valid) && grade_ring_out_data !== release_ring_out_data) begin
        mismatch($sformatf("ring_out_data %h, release 1.3 %h", grade_ring_out_data, release_ring_out_data));
      end
      if (release_ring_out_valid) begin
        flits_seen++;
      end
    end
  end

  // Output backpressure: mostly ready, with stalls long enough to fill the queue now and then
  int ready_hold;
  logic ready_low;

  always @(negedge core_clk) begin
    if (ready_hold > 0) begin
      ready_hold--;
    end else if (rng.chance(1)) begin
      ready_low = !ready_low;
      ready_hold = ready_low ? rng.range(20, 1500) : rng.range(200, 4000);
    end
    bo_ready = !ready_low && (rng.below(100) < 85);
  end

  // Ring flits, changed on the falling edge of ring_clk
  logic [31:0] ring_queue [$];

  always @(negedge ring_clk) begin
    if (ring_queue.size() > 0 && rng.chance(70)) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_queue.pop_front();
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 32'(rng.next());
    end
  end

  function automatic void write_register(input logic [9:0] address, input logic [15:0] data);
    ring_queue.push_back(make_flit(1'b1, 0, address, data));
  endfunction

  function automatic void read_register(input logic [9:0] address);
    ring_queue.push_back(make_flit(1'b0, 0, address, 16'd0));
  endfunction

  // Profiles draw every coefficient code, zero and reserved codes included
  function automatic void write_profiles();
    for (int c = 0; c < CARRIERS; c++) begin
      write_register(REG_PROFILE + 10'(c), {8'd0, 8'(rng.next())});
    end
  endfunction

  function automatic void configure();
    logic [15:0] enables;
    enables = 16'(rng.next()) | 16'(rng.next());
    write_register(REG_CARRIER_ENABLE, enables);
    write_profiles();
    read_register(REG_CONFIG_BUSY);
  endfunction

  // Branch input, changed on the falling edge of core_clk
  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(negedge core_clk);
      bi_valid = 1'b0;
      bi_first = 1'b0;
      bi_data = 32'(rng.next());
    end
  endtask

  // One burst. Its amplitude sets the block exponent, and a few bursts reach full scale so that
  // the filter and the quantizer saturate. A malformed burst has a gap, a tag change, an early
  // first flag or too few samples.
  task automatic burst(input int carrier, input int shift, input logic malformed);
    int kind;
    int length;
    int at;
    kind = malformed ? rng.range(1, 4) : 0;
    length = (kind == 4) ? rng.range(1, 31) : BURST;
    at = rng.range(1, BURST - 2);
    carriers_sent[carrier] = 1'b1;
    for (int n = 0; n < length; n++) begin
      @(negedge core_clk);
      if (kind == 1 && n == at) begin
        bi_valid = 1'b0;
        bi_first = 1'b0;
        @(negedge core_clk);
      end
      bi_valid = 1'b1;
      bi_first = (n == 0) || (kind == 3 && n == at);
      bi_carrier = (kind == 2 && n >= at) ? 4'(carrier + 1) : 4'(carrier);
      if (shift < 0) begin
        bi_data = rng.chance(50) ? {16'h7fff, 16'h8000} : {16'h8000, 16'h7fff};
      end else begin
        bi_data = {16'($signed(16'(rng.next())) >>> shift), 16'($signed(16'(rng.next())) >>> shift)};
      end
    end
    if (malformed) begin
      malformed_sent++;
    end
  endtask

  // Resets, asynchronous to both clocks and at least the specification's 40 ns
  task automatic core_reset();
    #(rng.range(1, 900) * 1ps);
    core_rst_n = 1'b0;
    #((40.0 + rng.range(0, 60)) * 1ns);
    core_rst_n = 1'b1;
    core_resets++;
  endtask

  task automatic ring_reset();
    #(rng.range(1, 9000) * 1ps);
    ring_rst_n = 1'b0;
    ring_queue.delete();
    #((40.0 + rng.range(0, 60)) * 1ns);
    ring_rst_n = 1'b1;
    ring_resets++;
  endtask

  // Traffic
  task automatic traffic(input int count);
    int carrier;
    int shift;
    int repeats;
    carrier = 0;
    shift = 4;
    for (int b = 0; b < count; b++) begin
      // Back-to-back bursts of one carrier keep its exponent, so errors carry over
      repeats = rng.chance(30) ? rng.range(1, 4) : 1;
      carrier = rng.chance(20) ? (carrier + 1) % CARRIERS : rng.below(CARRIERS);
      shift = rng.chance(70) ? shift : rng.range(0, 12);
      for (int r = 0; r < repeats; r++) begin
        burst(carrier, rng.chance(3) ? -1 : shift, rng.chance(4));
        if (rng.chance(40)) begin
          idle_cycles(rng.chance(90) ? rng.range(1, 8) : rng.range(60, 400));
        end
      end

      // Configuration changes and resets in mid-traffic
      if (rng.chance(3)) begin
        write_register(REG_PROFILE + 10'(rng.below(CARRIERS)), {8'd0, 8'(rng.next())});
      end
      if (rng.chance(2)) begin
        write_register(REG_CARRIER_ENABLE, 16'(rng.next()) | 16'(rng.next()));
      end
      if (rng.chance(1)) begin
        read_register(REG_STATUS_MALFORMED);
        read_register(REG_STATUS_DROPPED);
      end
      if (rng.chance(1)) begin
        fork
          core_reset();
          idle_cycles(rng.range(0, 30));
        join
      end
      if (rng.chance(1)) begin
        fork
          ring_reset();
          idle_cycles(rng.range(0, 30));
        join
        configure();
      end
      if (rng.chance(1) && rng.chance(50)) begin
        fork
          core_reset();
          ring_reset();
        join
        configure();
      end
    end
  endtask

  initial begin
    started = 1'b0;
    core_compared = 0;
    ring_compared = 0;
    blocks_seen = 0;
    words_seen = 0;
    flits_seen = 0;
    mismatches = 0;
    core_resets = 0;
    ring_resets = 0;
    malformed_sent = 0;
    carriers_sent = '0;
    forwarded = 0;
    bypassed = 0;
    ready_hold = 0;
    ready_low = 1'b0;
    bo_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    bi_valid = 1'b0;
    bi_first = 1'b0;
    bi_carrier = '0;
    bi_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    // Power-on: both resets, then compare from the first edge after them
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(60.0 * 1ns);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    started = 1'b1;

    configure();
    idle_cycles(400);
    traffic(bursts / 2);

    // Every carrier enabled with fresh profiles, then the rest of the traffic
    write_register(REG_CARRIER_ENABLE, 16'hffff);
    write_profiles();
    idle_cycles(300);
    traffic(bursts - bursts / 2);
    idle_cycles(6000);

    $display("lockstep: %0d core cycles and %0d ring cycles compared, %0d blocks and %0d words out, %0d flits back",
             core_compared, ring_compared, blocks_seen, words_seen, flits_seen);
    $display("lockstep: %0d bursts (%0d malformed), carriers sent %h, %0d core resets, %0d ring resets, %s",
             bursts, malformed_sent, carriers_sent, core_resets, ring_resets, comparison);
    $display("lockstep: quantizer errors carried over from the block in stage 2 %0d times, from the write-back at the same edge %0d times",
             forwarded, bypassed);
    if (mismatches == 0 && blocks_seen > 0 && carriers_sent == 16'hffff) begin
      $display("LOCKSTEP PASS seed %0d", seed);
    end else begin
      $display("LOCKSTEP FAIL seed %0d: %0d mismatches", seed, mismatches);
    end
    $finish;
  end

endmodule
