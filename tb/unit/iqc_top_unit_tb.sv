// Unit testbench of iqc_top with behavioural branch partitions
`timescale 1ps / 1ps

package iqc_top_unit_pkg;

  // A block command is {tag[23:0], drops[7:0]}. The stand-in partition builds the block's
  // bytes from the tag, and the checker builds them again in the same way.
  function automatic logic [7:0] block_byte(logic [31:0] command, int index);
    logic [31:0] mixed;
    if (index == 37) begin
      return command[7:0];
    end
    if (index > 37) begin
      return 8'd0;
    end
    mixed = (command[31:8] + 32'(index)) * 32'h9E37_79B1;
    return mixed[31:24] ^ mixed[15:8];
  endfunction

  function automatic logic [63:0] block_word(logic [31:0] command, int word);
    logic [63:0] value;
    for (int t = 0; t < 8; t++) begin
      value[8*t +: 8] = block_byte(command, 8*word + t);
    end
    return value;
  endfunction

endpackage

// Stand-in for the branch partition, with the partition's ports
//
// A valid sample with bi_first queues one block of carrier bi_carrier made from the command
// in bi_data. A valid sample without bi_first sets the chance (bi_data[7:0], in percent) of
// an idle cycle before each word. The ring node knows NODE_ID and SCRATCH, and every scan
// chain passes straight through so that the top's stitching can be seen.
module iqc_branch (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        bi_valid,
  input  logic        bi_first,
  input  logic [3:0]  bi_carrier,
  input  logic [31:0] bi_data,
  output logic        bo_valid,
  input  logic        bo_ready,
  output logic        bo_last,
  output logic [3:0]  bo_carrier,
  output logic [63:0] bo_data,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);
  import iqc_top_unit_pkg::*;

  logic [1:0]  core_sync;
  logic [1:0]  ring_sync;
  logic [35:0] blocks[$];
  int          word;
  int          gap_percent;
  bit          shown;
  logic [15:0] scratch;

  always_ff @(posedge core_clk) begin
    core_sync <= {core_sync[0], ~core_rst_n};
  end

  always_ff @(posedge ring_clk) begin
    ring_sync <= {ring_sync[0], ~ring_rst_n};
  end

  initial begin
    bo_valid       = 1'b0;
    bo_last        = 1'b0;
    bo_carrier     = 4'd0;
    bo_data        = 64'd0;
    ring_out_valid = 1'b0;
    ring_out_data  = 32'd0;
    gap_percent    = 0;
    scratch        = 16'd0;
  end

  always @(posedge core_clk) begin
    if (core_sync[1]) begin
      blocks.delete();
      word     = 0;
      shown    = 1'b0;
      bo_valid <= 1'b0;
    end else begin
      if (bo_valid && bo_ready) begin
        shown = 1'b0;
        if (word == 4) begin
          word = 0;
          void'(blocks.pop_front());
        end else begin
          word++;
        end
      end
      if (bi_valid && bi_first) begin
        blocks.push_back({bi_carrier, bi_data});
      end else if (bi_valid) begin
        gap_percent = int'(bi_data[7:0]);
      end
      if (!shown && blocks.size() > 0 && $urandom_range(99) >= gap_percent) begin
        shown = 1'b1;
      end
      bo_valid <= shown;
      if (shown) begin
        bo_carrier <= blocks[0][35:32];
        bo_data    <= block_word(blocks[0][31:0], word);
        bo_last    <= word == 4;
      end
    end
  end

  always @(posedge ring_clk) begin
    logic [31:0] flit;
    flit = ring_in_data;
    if (ring_sync[1]) begin
      ring_out_valid <= 1'b0;
      scratch = 16'd0;
    end else begin
      if (ring_in_valid && !flit[30]) begin
        if (flit[29:26] == 4'd0) begin
          flit[30] = 1'b1;
          if (flit[31] && flit[25:16] == 10'h00F) begin
            scratch = flit[15:0];
          end else if (!flit[31]) begin
            flit[15:0] = (flit[25:16] == 10'h000) ? 16'h4942 : (flit[25:16] == 10'h00F) ? scratch : 16'd0;
          end
        end else begin
          flit[29:26] = flit[29:26] - 4'd1;
        end
      end
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_data <= flit;
      end
    end
  end

  assign scan_out = scan_in;

endmodule

module iqc_top_unit_tb;
  import iqc_top_unit_pkg::*;

  localparam int CORE_HALF = 625;
  localparam int RING_HALF = 5000;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // Branch inputs
  logic [7:0]       bi_valid;
  logic [7:0]       bi_first;
  logic [7:0][3:0]  bi_carrier;
  logic [7:0][31:0] bi_data;

  logic         st_tvalid;
  logic         st_tready;
  logic [127:0] st_tdata;
  logic [15:0]  st_tkeep;
  logic         st_tlast;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic [13:0]  scan_in;
  logic [13:0]  scan_out;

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

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // Block commands and expected messages
  logic [31:0] to_send[8][$];
  logic [3:0]  to_send_carrier[8][$];
  int          mode_to_send[8][$];
  logic [35:0] expected[8][$];
  logic [7:0]  next_sequence[8][16];
  int unsigned tag_count = 0;
  int          ready_percent = 100;
  int          drop_limit = 126;
  bit          ready_pattern = 1'b0;
  int          pattern_step = 0;

  task automatic queue_block(int branch, int carrier);
    logic [23:0] tag;
    logic [7:0]  drops;
    tag_count++;
    tag   = 24'(tag_count * 8 + branch);
    drops = ($urandom_range(3) == 0) ? 8'($urandom_range(drop_limit)) : 8'd0;
    to_send[branch].push_back({tag, drops});
    to_send_carrier[branch].push_back(4'(carrier));
  endtask

  task automatic set_gap(int percent);
    for (int b = 0; b < 8; b++) begin
      mode_to_send[b].push_back(percent);
    end
  endtask

  // Input and ready drivers
  always @(negedge core_clk) begin
    for (int b = 0; b < 8; b++) begin
      bi_valid[b] = 1'b0;
      bi_first[b] = 1'b0;
      if (mode_to_send[b].size() > 0) begin
        bi_valid[b] = 1'b1;
        bi_data[b]  = 32'(mode_to_send[b].pop_front());
      end else if (to_send[b].size() > 0) begin
        bi_valid[b]   = 1'b1;
        bi_first[b]   = 1'b1;
        bi_data[b]    = to_send[b].pop_front();
        bi_carrier[b] = to_send_carrier[b].pop_front();
        expected[b].push_back({bi_carrier[b], bi_data[b]});
      end
    end
    if (ready_pattern) begin
      st_tready = (pattern_step % 6) inside {0, 1, 4, 5};
      pattern_step++;
    end else begin
      st_tready = $urandom_range(99) < ready_percent;
    end
  end

  // Stream checker
  int          beat_index = 0;
  int          message_branch;
  logic [31:0] message_command;
  int          beats_seen = 0;
  int          messages_seen = 0;
  int          messages_per_branch[8];
  bit          stalled = 1'b0;
  logic [127:0] stalled_data;
  logic         stalled_last;
  bit           checking = 1'b0;
  longint       cycle = 0;

  always @(posedge core_clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown(st_tvalid) || (st_tvalid && $isunknown({st_tlast, st_tkeep, st_tdata}))) begin
        fail("unknown control output on the stream");
      end
      if (stalled && !(st_tvalid && st_tdata == stalled_data && st_tlast == stalled_last)) begin
        fail("beat changed or withdrawn while st_tready was low");
      end
      stalled      = st_tvalid && !st_tready;
      stalled_data = st_tdata;
      stalled_last = st_tlast;
      if (st_tvalid && st_tready) begin
        beats_seen++;
        check_beat();
      end
    end
  end

  task automatic check_beat();
    logic [35:0] entry;
    logic [3:0]  carrier;
    logic [7:0]  sequence_expected;
    case (beat_index)
      0: begin
        if (st_tdata[31:0] !== 32'h2900_0010 || st_tdata[63:56] !== 8'h80) begin
          fail($sformatf("bad common header %h", st_tdata[63:0]));
        end
        if (st_tkeep !== 16'hFFFF || st_tlast !== 1'b0) begin
          fail("beat 0 keep or last");
        end
        message_branch = int'(st_tdata[39:32]);
        if (st_tdata[39:35] !== 5'd0 || st_tdata[47:44] !== 4'd0) begin
          fail($sformatf("bad PC_ID %h", st_tdata[47:32]));
          message_branch = 0;
        end
        carrier = st_tdata[43:40];
        if (expected[message_branch].size() == 0) begin
          fail($sformatf("message from branch %0d that sent no block", message_branch));
          message_command = '0;
        end else begin
          entry = expected[message_branch].pop_front();
          message_command = entry[31:0];
          if (entry[35:32] !== carrier) begin
            fail($sformatf("branch %0d carrier %0d, expected %0d", message_branch, carrier, entry[35:32]));
          end
          sequence_expected = next_sequence[message_branch][entry[35:32]] + message_command[7:0];
          if (st_tdata[55:48] !== sequence_expected) begin
            fail($sformatf("branch %0d carrier %0d SEQ_ID %0d, expected %0d", message_branch, carrier, st_tdata[55:48], sequence_expected));
          end
          next_sequence[message_branch][entry[35:32]] = sequence_expected + 8'd1;
        end
        if (st_tdata[127:64] !== block_word(message_command, 0)) begin
          fail($sformatf("branch %0d beat 0 data", message_branch));
        end
        beat_index = 1;
      end
      1: begin
        if (st_tkeep !== 16'hFFFF || st_tlast !== 1'b0) begin
          fail("beat 1 keep or last");
        end
        if (st_tdata !== {block_word(message_command, 2), block_word(message_command, 1)}) begin
          fail($sformatf("branch %0d beat 1 data", message_branch));
        end
        beat_index = 2;
      end
      default: begin
        if (st_tkeep !== 16'h1FFF || st_tlast !== 1'b1) begin
          fail("beat 2 keep or last");
        end
        if (st_tdata[103:0] !== {block_word(message_command, 4)[39:0], block_word(message_command, 3)}) begin
          fail($sformatf("branch %0d beat 2 data", message_branch));
        end
        if (st_tdata[127:104] !== 24'd0) begin
          fail("beat 2 bytes past the message are not zero");
        end
        beat_index = 0;
        messages_seen++;
        messages_per_branch[message_branch]++;
      end
    endcase
  endtask

  function automatic bit all_sent();
    for (int b = 0; b < 8; b++) begin
      if (to_send[b].size() > 0 || expected[b].size() > 0) begin
        return 1'b0;
      end
    end
    return beat_index == 0;
  endfunction

  task automatic drain(int limit);
    int waited = 0;
    while (!all_sent() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!all_sent()) begin
      fail("messages still missing after the drain time");
    end
    repeat (20) @(posedge core_clk);
    if (st_tvalid) begin
      fail("stream still valid after every message arrived");
    end
  endtask

  task automatic clear_expected();
    for (int b = 0; b < 8; b++) begin
      to_send[b].delete();
      to_send_carrier[b].delete();
      expected[b].delete();
      for (int c = 0; c < 16; c++) begin
        next_sequence[b][c] = 8'd0;
      end
    end
    beat_index = 0;
    stalled    = 1'b0;
  endtask

  function automatic int min_of(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_of(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // Throughput with every branch backlogged, or at the full-load block rate
  task automatic measure_saturated(int blocks_per_branch, string label);
    int start_beats;
    longint start_cycle;
    int start_messages[8];
    int fewest;
    int most;
    real rate;
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < blocks_per_branch; k++) begin
        queue_block(b, $urandom_range(15));
      end
    end
    repeat (100) @(posedge core_clk);
    start_beats = beats_seen;
    start_cycle = cycle;
    start_messages = messages_per_branch;
    repeat (1000) @(posedge core_clk);
    rate = real'(beats_seen - start_beats) / real'(cycle - start_cycle);
    fewest = 1000000;
    most = 0;
    for (int b = 0; b < 8; b++) begin
      fewest = min_of(fewest, messages_per_branch[b] - start_messages[b]);
      most = max_of(most, messages_per_branch[b] - start_messages[b]);
    end
    if (most - fewest > 1) begin
      fail($sformatf("backlogged branches are not served in turn (%0d to %0d messages)", fewest, most));
    end
    $display("%s: %0d beats in %0d cycles, %.3f beats a cycle", label, beats_seen - start_beats, cycle - start_cycle, rate);
    if (ready_percent == 100 && !ready_pattern && rate < 0.99) begin
      fail("saturated branches are not sustained at one beat a cycle");
    end
    drain(20000);
  endtask

  task automatic run_full_load(int cycles);
    int start_beats;
    longint start_cycle;
    int offset[8];
    real rate;
    int largest_backlog = 0;
    for (int b = 0; b < 8; b++) begin
      offset[b] = $urandom_range(31);
    end
    start_beats = beats_seen;
    start_cycle = cycle;
    for (int t = 0; t < cycles; t++) begin
      @(posedge core_clk);
      for (int b = 0; b < 8; b++) begin
        if ((t % 32) == offset[b]) begin
          queue_block(b, $urandom_range(15));
        end
        if (expected[b].size() > largest_backlog) begin
          largest_backlog = expected[b].size();
        end
      end
    end
    rate = real'(beats_seen - start_beats) / real'(cycle - start_cycle);
    $display("full load, ready %0d%%: %.3f beats a cycle, largest backlog %0d blocks a branch", ready_percent, rate, largest_backlog);
    if (largest_backlog > 3) begin
      fail("full load is not sustained");
    end
    drain(5000);
  endtask

  task automatic run_random(int messages, int gap, int ready);
    int target;
    set_gap(gap);
    ready_percent = ready;
    target = messages_seen + messages;
    while (messages_seen < target) begin
      @(posedge core_clk);
      for (int b = 0; b < 8; b++) begin
        if ($urandom_range(99) < 4 && expected[b].size() + to_send[b].size() < 12) begin
          queue_block(b, $urandom_range(15));
        end
      end
    end
    drain(20000);
    $display("random traffic, gap %0d%%, ready %0d%%: done at %0d messages", gap, ready, messages_seen);
  endtask

  // Ring
  logic [31:0] ring_result;
  int          ring_latency;

  task automatic ring_access(logic write, int hop, int register, logic [15:0] data);
    int waited = 0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {write, 1'b0, 4'(hop), 10'(register), data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_latency = 1;
    while (!ring_out_valid && waited < 40) begin
      @(negedge ring_clk);
      ring_latency++;
      waited++;
    end
    if (!ring_out_valid) begin
      fail("ring flit did not come back");
    end
    ring_result = ring_out_data;
  endtask

  task automatic expect_ring(logic [31:0] expected_flit, string label);
    if (ring_result !== expected_flit) begin
      fail($sformatf("%s: ring returned %h, expected %h", label, ring_result, expected_flit));
    end
  endtask

  task automatic run_ring();
    ring_access(1'b0, 0, 10'h000, 16'h0000);
    expect_ring({1'b0, 1'b1, 4'd0, 10'h000, 16'h4951}, "top NODE_ID");
    if (ring_latency != 9) begin
      fail($sformatf("ring latency %0d ring cycles, expected 9", ring_latency));
    end
    ring_access(1'b1, 0, 10'h00F, 16'hBEEF);
    expect_ring({1'b1, 1'b1, 4'd0, 10'h00F, 16'hBEEF}, "top SCRATCH write");
    ring_access(1'b0, 0, 10'h00F, 16'h0000);
    expect_ring({1'b0, 1'b1, 4'd0, 10'h00F, 16'hBEEF}, "top SCRATCH read");
    ring_access(1'b0, 0, 10'h123, 16'h5555);
    expect_ring({1'b0, 1'b1, 4'd0, 10'h123, 16'h0000}, "top unknown register");
    ring_access(1'b1, 0, 10'h000, 16'h1234);
    ring_access(1'b0, 0, 10'h000, 16'h0000);
    expect_ring({1'b0, 1'b1, 4'd0, 10'h000, 16'h4951}, "top NODE_ID after a write");
    for (int hop = 1; hop <= 8; hop++) begin
      ring_access(1'b1, hop, 10'h00F, 16'(hop));
    end
    for (int hop = 1; hop <= 8; hop++) begin
      ring_access(1'b0, hop, 10'h00F, 16'h0000);
      expect_ring({1'b0, 1'b1, 4'd0, 10'h00F, 16'(hop)}, $sformatf("hop %0d SCRATCH", hop));
    end
    ring_access(1'b0, 0, 10'h00F, 16'h0000);
    expect_ring({1'b0, 1'b1, 4'd0, 10'h00F, 16'hBEEF}, "top SCRATCH kept");
    ring_access(1'b0, 9, 10'h000, 16'h0000);
    expect_ring({1'b0, 1'b0, 4'd0, 10'h000, 16'h0000}, "hop 9 comes back undone");
    ring_access(1'b0, 15, 10'h000, 16'h0000);
    expect_ring({1'b0, 1'b0, 4'd6, 10'h000, 16'h0000}, "hop 15 comes back undone");
    ring_access(1'b1, 0, 10'h00F, 16'h0000);
  endtask

  task automatic ring_done_passes();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {1'b1, 1'b1, 4'd0, 10'h00F, 16'hDEAD};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (12) @(negedge ring_clk);
    ring_access(1'b0, 0, 10'h00F, 16'h0000);
    expect_ring({1'b0, 1'b1, 4'd0, 10'h00F, 16'h0000}, "write with done set is not performed");
  endtask

  // Ring, with traffic on the core clock
  task automatic run_ring_with_traffic();
    ready_percent = 80;
    fork
      run_ring();
      run_random(300, 20, 80);
    join
    ring_done_passes();
  endtask

  // Ring reset alone, in mid-traffic: the stream goes on and SCRATCH is back to zero
  task automatic run_ring_reset();
    ring_access(1'b1, 0, 10'h00F, 16'h7777);
    fork
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        #(40000);
        ring_rst_n = 1'b1;
      end
      run_random(400, 20, 80);
    join
    repeat (3) @(posedge ring_clk);
    ring_access(1'b0, 0, 10'h00F, 16'h0000);
    expect_ring({1'b0, 1'b1, 4'd0, 10'h00F, 16'h0000}, "SCRATCH after ring reset");
  endtask

  // Core reset alone, in mid-traffic: the ring still answers and the sequence starts again
  task automatic run_core_reset();
    ring_access(1'b1, 0, 10'h00F, 16'h3C3C);
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 20; k++) begin
        queue_block(b, k % 4);
      end
    end
    repeat (150) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    checking   = 1'b0;
    repeat (3) @(posedge core_clk);
    clear_expected();
    fork
      begin
        ring_access(1'b0, 0, 10'h00F, 16'h0000);
        expect_ring({1'b0, 1'b1, 4'd0, 10'h00F, 16'h3C3C}, "top node during core reset");
      end
      begin
        repeat (29) @(posedge core_clk);
        if (st_tvalid !== 1'b0) begin
          fail("st_tvalid high in core reset");
        end
      end
    join
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
    checking = 1'b1;
    // One command at the first cycle after reset ends, then ordinary traffic
    queue_block(0, 1);
    drain(200);
    if (next_sequence[0][1] == 8'd0) begin
      fail("no message of branch 0 after core reset");
    end
    run_random(500, 20, 70);
  endtask

  // Scan stitching
  task automatic run_scan();
    scan_en = 1'b1;
    for (int k = 0; k < 50; k++) begin
      scan_in = 14'($urandom);
      #(100);
      if (scan_out[8:0] !== scan_in[8:0] || scan_out[13:9] !== 5'd0) begin
        fail($sformatf("scan_in %h gives scan_out %h", scan_in, scan_out));
      end
    end
    scan_en = 1'b0;
  endtask

  initial begin
    bi_valid      = '0;
    bi_first      = '0;
    bi_carrier    = '0;
    bi_data       = '0;
    st_tready     = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    scan_in       = '0;
    clear_expected();

    // Both resets, 40 ns
    #(40000);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    checking = 1'b1;

    // Nothing on the stream before traffic
    if (st_tvalid !== 1'b0) begin
      fail("st_tvalid high after reset");
    end

    // Single block
    ready_percent = 100;
    queue_block(3, 5);
    drain(200);

    ready_percent = 100;
    measure_saturated(150, "saturated, ready always high");
    ready_percent = 70;
    measure_saturated(100, "saturated, ready 70%");
    ready_percent = 100;
    ready_pattern = 1'b1;
    measure_saturated(100, "saturated, ready 1,1,0,0,1,1");
    ready_pattern = 1'b0;

    // Long stall with every staging FIFO full, then release
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 30; k++) begin
        queue_block(b, k % 16);
      end
    end
    ready_percent = 0;
    repeat (1500) @(posedge core_clk);
    if (!st_tvalid || beats_seen == 0) begin
      fail("no beat waiting during the stall");
    end
    ready_percent = 100;
    drain(5000);

    ready_percent = 100;
    run_full_load(6000);
    ready_percent = 90;
    run_full_load(6000);

    run_random(1500, 30, 60);
    run_random(1500, 70, 95);
    run_random(1000, 0, 20);
    drop_limit = 126;
    run_random(1000, 10, 50);

    run_ring_with_traffic();
    run_ring_reset();
    run_core_reset();
    run_scan();

    $display("messages %0d, beats %0d", messages_seen, beats_seen);
    for (int b = 0; b < 8; b++) begin
      $display("branch %0d: %0d messages", b, messages_per_branch[b]);
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("FAIL: time-out");
    $finish;
  end

endmodule
