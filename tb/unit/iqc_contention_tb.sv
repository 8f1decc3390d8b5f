// Block buffer and output queue of iqc_branch under crowded traffic, against the reference model
module iqc_contention_tb;

  localparam int ERROR_LIMIT = 30;
  localparam int DRAIN_CYCLES = 600;
  localparam int SETTLE_CYCLES = 32;

  // Input line kinds, as the generator writes them
  localparam int SECTION = 38;
  localparam int ENABLE_WRITE = 39;
  localparam int READY_HOLD = 40;
  localparam int TIMED_ENABLE = 41;

  // Ring registers
  localparam logic [9:0] REG_CARRIER_ENABLE = 10'h001;
  localparam logic [9:0] REG_STATUS_MALFORMED = 10'h002;
  localparam logic [9:0] REG_STATUS_DROPPED = 10'h003;
  localparam logic [9:0] REG_CONFIG_BUSY = 10'h004;
  localparam logic [9:0] REG_PROFILE = 10'h010;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic bi_valid = 1'b0;
  logic bi_first = 1'b0;
  logic [3:0] bi_carrier = '0;
  logic [31:0] bi_data = '0;
  logic bo_valid;
  logic bo_ready = 1'b0;
  logic bo_last;
  logic [3:0] bo_carrier;
  logic [63:0] bo_data;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [8:0] scan_out;

  iqc_branch dut (.*, .scan_en (1'b0), .scan_in (9'd0));

  // Clocks: core at +period_ns (1.25 ns unless given), ring at 10 ns
  realtime core_half = 0.625ns;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_half = period_ns * 0.5ns;
    end
    forever begin
      #(core_half);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(0.337ns);
    forever begin
      ring_clk = 1'b1;
      #(5ns);
      ring_clk = 1'b0;
      #(5ns);
    end
  end

  longint edge_count = 0;
  logic running = 1'b0;
  logic input_done = 1'b0;

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  // Vectors
  string cases_folder;
  logic [47:0] input_lines [$];
  logic [87:0] block_lines [$];
  logic [15:0] config_lines [$];
  logic [31:0] status_line;
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR edge %0d: %s", edge_count, message);
    end
  endfunction

  // Lines of a hex file, without the generator's comment lines; digits 0 takes any length
  task automatic read_hex(input string name, input int digits, ref logic [87:0] lines [$]);
    int file;
    string text;
    logic [87:0] value;
    lines.delete();
    file = $fopen({cases_folder, "/", name}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/%s", cases_folder, name));
      return;
    end
    while ($fgets(text, file) > 0) begin
      while (text.len() > 0 && (text[text.len() - 1] == "\n" || text[text.len() - 1] == "\r")) begin
        text = text.substr(0, text.len() - 2);
      end
      if (text.len() == 0 || (text.len() >= 2 && text.substr(0, 1) == "//")) begin
        continue;
      end
      if ((digits > 0 && text.len() != digits) || $sscanf(text, "%h", value) != 1) begin
        fail($sformatf("unreadable line in %s: %s", name, text));
        continue;
      end
      lines.push_back(value);
    end
    $fclose(file);
    if (lines.size() == 0) begin
      fail($sformatf("%s holds no lines", name));
    end
  endtask

  task automatic read_vectors();
    logic [87:0] lines [$];
    read_hex("contention_config.hex", 0, lines);
    foreach (lines[i]) config_lines.push_back(lines[i][15:0]);
    read_hex("contention_input.hex", 12, lines);
    foreach (lines[i]) input_lines.push_back(lines[i][47:0]);
    read_hex("contention_blocks.hex", 20, lines);
    foreach (lines[i]) block_lines.push_back(lines[i]);
    read_hex("contention_status.hex", 8, lines);
    status_line = (lines.size() == 1) ? lines[0][31:0] : 32'hxxxx_xxxx;
    if (config_lines.size() != 17) begin
      fail($sformatf("contention_config.hex holds %0d lines, not 17", config_lines.size()));
    end
    if (block_lines.size() % 5 != 0) begin
      fail($sformatf("contention_blocks.hex holds %0d words, not whole blocks", block_lines.size()));
    end
  endtask

  // The node performs a write at the ring edge that takes its flit and raises the request at the
  // next ring edge. The core sees it at the second core edge after that one (edge k). Core edge j
  // rises at (2j - 1) half periods.
  function automatic longint request_edge_after(input realtime drive_time);
    realtime raise_time;
    raise_time = drive_time + 15ns;
    return longint'($floor((raise_time / core_half + 1.0) / 2.0)) + 2;
  endfunction

  // Ring access: one flit out, its reply back
  task automatic ring_access(input logic write, input logic [9:0] address, input logic [15:0] data,
                             output logic [15:0] reply_data);
    logic [31:0] flit;
    int wait_cycles;
    flit = {write, 1'b0, 4'd0, address, data};
    @(negedge ring_clk);
    if (timed_due && request_edge == 0) begin
      request_edge = request_edge_after($realtime);
      if (wake_offset != 0 && request_edge + wake_offset <= edge_count + 1) begin
        fail($sformatf("edge %0d of the stray sample has passed", request_edge + wake_offset));
      end
    end
    ring_in_valid = 1'b1;
    ring_in_data = flit;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    wait_cycles = 0;
    while (!ring_out_valid && wait_cycles < 40) begin
      @(negedge ring_clk);
      wait_cycles++;
    end
    if (!ring_out_valid) begin
      fail($sformatf("no reply to ring flit %h", flit));
      reply_data = 16'hxxxx;
      return;
    end
    if (!ring_out_data[30] || ring_out_data[29:26] != 4'd0 || ring_out_data[25:16] != address) begin
      fail($sformatf("ring flit %h came back as %h", flit, ring_out_data));
    end
    reply_data = ring_out_data[15:0];
  endtask

  task automatic wait_config();
    logic [15:0] reply;
    int attempts;
    attempts = 0;
    reply = 16'd1;
    while (reply[0] !== 1'b0 && attempts < 40) begin
      ring_access(1'b0, REG_CONFIG_BUSY, 16'd0, reply);
      attempts++;
    end
    if (reply[0] !== 1'b0) begin
      fail("CONFIG_BUSY stayed high");
    end
  endtask

  task automatic configure();
    logic [15:0] reply;
    ring_access(1'b1, REG_CARRIER_ENABLE, config_lines[0], reply);
    for (int c = 0; c < 16; c++) begin
      ring_access(1'b1, REG_PROFILE + 10'(c), config_lines[c + 1], reply);
    end
    wait_config();
  endtask

  // bo_ready: high, or low in about three cycles of eight with some longer stalls, from +seed
  int unsigned seed = 0;
  logic [31:0] ready_state = 32'h1;
  logic ready_hold = 1'b0;
  logic ready_force = 1'b0;

  function automatic logic next_ready();
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 17);
    ready_state = ready_state ^ (ready_state << 5);
    if (ready_force) return 1'b1;
    if (ready_hold) return 1'b0;
    if (seed == 0) return 1'b1;
    if (ready_state[9:4] == 6'd0) return 1'b0;
    return ready_state[2:0] > 3'd2;
  endfunction

  // Stimulus. A ring write or a bo_ready hold holds the input idle until it has taken effect.
  logic enable_due = 1'b0;
  logic [15:0] enable_value;
  logic settle_due = 1'b0;
  int settle_count = 0;
  logic ring_busy = 1'b0;
  logic timed_due = 1'b0;
  longint request_edge = 0;
  int wake_offset = 0;
  int start_offset = 0;
  int timed_writes = 0;
  int input_index = 0;
  int idle_left = 0;
  int section = 0;
  int enable_writes = 0;
  int ready_low_cycles = 0;

  function automatic void drive_next();
    logic [47:0] line;
    bi_valid = 1'b0;
    bi_first = 1'b0;
    bi_carrier = '0;
    bi_data = '0;
    if (enable_due) begin
      return;
    end

    // A timed write: the stray sample and the next burst wait for the edge at which the core
    // sees the request
    if (timed_due) begin
      if (request_edge == 0) begin
        return;
      end
      if (wake_offset != 0 && edge_count + 1 == request_edge + wake_offset) begin
        bi_valid = 1'b1;
        bi_carrier = 4'd15;
        return;
      end
      if (edge_count + 1 < request_edge + start_offset) begin
        return;
      end
      timed_due = 1'b0;
    end

    // Before a hold the queue must be empty, so bo_ready stays high until the port has been
    // idle for a while
    if (settle_due) begin
      settle_count = bo_valid ? 0 : settle_count + 1;
      if (settle_count >= SETTLE_CYCLES) begin
        settle_due = 1'b0;
        ready_force = 1'b0;
        ready_hold = 1'b1;
      end
      return;
    end
    if (idle_left > 0) begin
      idle_left--;
      return;
    end
    if (input_index >= input_lines.size()) begin
      input_done = 1'b1;
      return;
    end
    line = input_lines[input_index];
    if ((line[ENABLE_WRITE] || line[TIMED_ENABLE]) && ring_busy) begin
      return;
    end
    input_index++;
    if (line[SECTION]) begin
      section = int'(line[7:0]);
      return;
    end
    if (line[ENABLE_WRITE]) begin
      enable_value = line[15:0];
      enable_due = 1'b1;
      enable_writes++;
      return;
    end
    if (line[TIMED_ENABLE]) begin
      enable_value = line[15:0];
      wake_offset = int'($signed(line[31:24]));
      start_offset = int'($signed(line[23:16]));
      request_edge = 0;
      timed_due = 1'b1;
      ring_busy = 1'b1;
      timed_writes++;
      return;
    end
    if (line[READY_HOLD]) begin
      if (line[0]) begin
        settle_due = 1'b1;
        settle_count = 0;
        ready_force = 1'b1;
      end else begin
        ready_hold = 1'b0;
      end
      return;
    end
    if (!line[37]) begin
      idle_left = int'(line[31:0]) - 1;
      return;
    end
    bi_valid = 1'b1;
    bi_first = line[36];
    bi_carrier = line[35:32];
    bi_data = line[31:0];
  endfunction

  // Expected words
  int word_count = 0;

  function automatic void take_word();
    logic [87:0] line;
    if (word_count >= block_lines.size()) begin
      fail($sformatf("word %h of carrier %0d beyond the %0d expected", bo_data, bo_carrier, block_lines.size()));
      word_count++;
      return;
    end
    line = block_lines[word_count];
    if (line[71:68] != bo_carrier || line[64] != bo_last || line[63:0] != bo_data) begin
      fail($sformatf("section %0d (input %0d), block %0d word %0d: carrier %0d last %b data %h, model %0d %b %h",
                     int'(line[79:72]), section, word_count / 5, word_count % 5, bo_carrier, bo_last, bo_data,
                     line[71:68], line[64], line[63:0]));
    end
    word_count++;
  endfunction

  // Inputs are driven on the falling edge, and a word counts as moved when bo_ready is high for
  // the next rising edge
  always @(negedge core_clk) begin
    if (running) begin
      drive_next();
      bo_ready = next_ready();
      if (!bo_ready) begin
        ready_low_cycles++;
      end
      if (bo_valid && bo_ready) begin
        take_word();
      end
    end
  end

  task automatic report();
    logic [15:0] malformed;
    logic [15:0] dropped;
    ring_access(1'b0, REG_STATUS_MALFORMED, 16'd0, malformed);
    ring_access(1'b0, REG_STATUS_DROPPED, 16'd0, dropped);
    if ({malformed, dropped} !== status_line) begin
      fail($sformatf("STATUS_MALFORMED %0d and STATUS_DROPPED %0d, model %0d and %0d", malformed, dropped,
                     status_line[31:16], status_line[15:0]));
    end
    if (word_count != block_lines.size()) begin
      fail($sformatf("%0d words received, %0d expected", word_count, block_lines.size()));
    end
    $display("seed %0d: %0d blocks in %0d cycles, bo_ready low in %0d, %0d CARRIER_ENABLE writes (%0d timed), %0d sections",
             seed, word_count / 5, edge_count, ready_low_cycles, enable_writes + timed_writes, timed_writes, section);
  endtask

  initial begin
    cases_folder = "tests/cases";
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("seed=%d", seed));
    ready_state = 32'h9E37_79B9 ^ seed;
    read_vectors();

    // Both resets for 60 ns, then the model's configuration
    #(60ns);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (16) @(posedge core_clk);
    if (error_count == 0) begin
      configure();
    end
    @(negedge core_clk);
    bo_ready = 1'b1;
    running = 1'b1;

    wait (input_done);
    ready_hold = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge core_clk);
    running = 1'b0;
    bo_ready = 1'b1;
    report();

    if (error_count == 0) begin
      $display("PASS contention seed %0d", seed);
      $display("BENCH PASS");
    end else begin
      $display("FAIL contention seed %0d: %0d errors", seed, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // CARRIER_ENABLE writes in the input
  initial begin
    logic [15:0] reply;
    forever begin
      wait (enable_due || timed_due);
      ring_busy = 1'b1;
      ring_access(1'b1, REG_CARRIER_ENABLE, enable_value, reply);
      wait_config();
      @(posedge core_clk);
      enable_due = 1'b0;
      ring_busy = 1'b0;
    end
  end

  // Watchdog
  initial begin
    #(2ms);
    $display("FAIL contention seed %0d: watchdog", seed);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
