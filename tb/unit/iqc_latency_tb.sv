// Block latency and burst FIFO peaks of iqc_branch around short malformed bursts
module iqc_latency_tb;

  localparam int LATENCY_LIMIT = 40;
  localparam int LATENCY_FREE = 32;
  localparam int VARIANTS = 16;
  localparam int ROLES = 4;
  localparam int LENGTHS = 32;
  localparam int FIFO_SAMPLES = 32;
  localparam int ERROR_LIMIT = 30;
  localparam int DRAIN_CYCLES = 400;

  // Roles of a burst, as the generator writes them
  localparam int PREAMBLE = 0;
  localparam int FIRST = 1;
  localparam int NEXT = 2;
  localparam int CUT = 3;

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

  // Sign-off's runs take the partition as it stands, so the runner sets another filter length by
  // a define alone
`ifdef IQC_LATENCY_TAPS
  localparam int TAPS = `IQC_LATENCY_TAPS;

  iqc_branch #(.TAPS (TAPS)) dut (.*, .scan_en (1'b0), .scan_in (9'd0));
`else
  localparam int TAPS = 31;

  iqc_branch dut (.*, .scan_en (1'b0), .scan_in (9'd0));
`endif

  // Clocks: 1.25 ns core, 10 ns ring, never rising together
  always #(0.625ns) core_clk = ~core_clk;

  initial begin
    #(0.337ns);
    forever begin
      ring_clk = 1'b1;
      #(5ns);
      ring_clk = 1'b0;
      #(5ns);
    end
  end

  // Core edges: edge n samples the inputs driven after edge n-1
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
    read_hex("latency_config.hex", 0, lines);
    foreach (lines[i]) config_lines.push_back(lines[i][15:0]);
    read_hex("latency_input.hex", 12, lines);
    foreach (lines[i]) input_lines.push_back(lines[i][47:0]);
    read_hex("latency_blocks.hex", 22, lines);
    foreach (lines[i]) block_lines.push_back(lines[i]);
    read_hex("latency_status.hex", 8, lines);
    status_line = (lines.size() == 1) ? lines[0][31:0] : 32'hxxxx_xxxx;
    if (config_lines.size() != 17) begin
      fail($sformatf("latency_config.hex holds %0d lines, not 17", config_lines.size()));
    end
    if (block_lines.size() % 5 != 0) begin
      fail($sformatf("latency_blocks.hex holds %0d words, not whole blocks", block_lines.size()));
    end
  endtask

  // Ring access: one flit out, its reply back
  task automatic ring_access(input logic write, input logic [9:0] address, input logic [15:0] data,
                             output logic [15:0] reply_data);
    logic [31:0] flit;
    int wait_cycles;
    flit = {write, 1'b0, 4'd0, address, data};
    @(negedge ring_clk);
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

  task automatic configure();
    logic [15:0] reply;
    int attempts;
    ring_access(1'b1, REG_CARRIER_ENABLE, config_lines[0], reply);
    for (int c = 0; c < 16; c++) begin
      ring_access(1'b1, REG_PROFILE + 10'(c), config_lines[c + 1], reply);
    end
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

  // Stimulus. A CARRIER_ENABLE write holds the input idle until the core has the new table.
  logic enable_due = 1'b0;
  logic [15:0] enable_value;
  int input_index = 0;
  int idle_left = 0;
  int current_variant = 0;
  int current_role = PREAMBLE;
  longint burst_ends [$];

  // Expected blocks and their latencies
  int word_index = 0;
  int block_count = 0;
  longint worst [VARIANTS][ROLES];
  int worst_length [VARIANTS][ROLES];
  int over [VARIANTS][ROLES];
  int fifo_peak [VARIANTS][ROLES];
  logic variant_seen [VARIANTS];
  int enable_writes = 0;
  longint latency_of [VARIANTS][ROLES][LENGTHS];

  // Burst FIFO occupancy in samples, driven by iqc_latency_fifo_probe where the run includes it.
  // Sign-off's mutant and coverage runs of this bench leave it out, since they must not reach
  // inside the partition, and then print no FIFO lines.
  int   fifo_occupancy = 0;
  logic fifo_probed = 1'b0;

  function automatic void drive_next();
    logic [47:0] line;
    bi_valid = 1'b0;
    bi_first = 1'b0;
    bi_carrier = '0;
    bi_data = '0;
    if (enable_due) begin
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
    input_index++;
    if (line[39]) begin
      enable_value = line[15:0];
      enable_due = 1'b1;
      enable_writes++;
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
    current_variant = int'(line[47:44]);
    current_role = int'(line[43:40]);
    if (line[38]) begin
      burst_ends.push_back(edge_count + 1);
    end
  endfunction

  function automatic void take_word(input longint moved_edge);
    logic [87:0] line;
    int variant;
    int length;
    int role;
    longint latency;
    if (block_count * 5 + word_index >= block_lines.size()) begin
      fail($sformatf("word %h of carrier %0d beyond the expected blocks", bo_data, bo_carrier));
      return;
    end
    line = block_lines[block_count * 5 + word_index];
    variant = int'(line[87:84]);
    length = int'(line[83:76]);
    role = int'(line[75:72]);
    variant_seen[variant] = 1'b1;
    if (line[71:68] != bo_carrier || line[64] != bo_last || line[63:0] != bo_data) begin
      fail($sformatf("%s, k %0d samples, role %0d, block %0d word %0d: carrier %0d last %b data %h, model %0d %b %h",
                     variant_name(variant), length, role, block_count, word_index, bo_carrier, bo_last, bo_data,
                     line[71:68], line[64], line[63:0]));
    end
    if (word_index < 4) begin
      word_index++;
      return;
    end

    word_index = 0;
    block_count++;
    if (burst_ends.size() == 0) begin
      fail("a block left before its burst's last sample");
      return;
    end
    latency = moved_edge - burst_ends.pop_front();
    latency_of[variant][role][length] = latency;
    if (latency > worst[variant][role]) begin
      worst[variant][role] = latency;
      worst_length[variant][role] = length;
    end
    if (latency > LATENCY_LIMIT) begin
      over[variant][role]++;
      fail($sformatf("%s, k %0d samples: block of carrier %0d (%s) moved its last word %0d cycles after its last sample",
                     variant_name(variant), length, bo_carrier, role_name(role), latency));
    end else if (latency != LATENCY_FREE) begin
      // bo_ready stays high and every block finds the queue empty, so none waits
      fail($sformatf("%s, k %0d samples: block of carrier %0d (%s) took %0d cycles, not %0d, with no contention",
                     variant_name(variant), length, bo_carrier, role_name(role), latency, LATENCY_FREE));
    end
  endfunction

  function automatic string variant_name(input int variant);
    return $sformatf("case %s, cut by %s, %s", variant[0] ? "B" : variant[3] ? "A after an enable" : "A",
                     variant[1] ? "gap" : "first",
                     variant[2] ? "m=j" : "m new");
  endfunction

  function automatic string role_name(input int role);
    case (role)
      PREAMBLE: return "preamble";
      FIRST: return "j";
      NEXT: return "m";
      default: return "k";
    endcase
  endfunction

  // Outputs are read and inputs driven on the falling edge
  always @(negedge core_clk) begin
    if (running) begin
      int occupancy;
      if (bo_valid && bo_ready) begin
        take_word(edge_count + 1);
      end

      occupancy = fifo_occupancy;
      if (occupancy > fifo_peak[current_variant][current_role]) begin
        fifo_peak[current_variant][current_role] = occupancy;
      end

      drive_next();
    end
  end

  // Reports
  task automatic report();
    logic [15:0] malformed;
    logic [15:0] dropped;
    int preamble_peak;
    longint preamble_worst;
    int preamble_over;

    ring_access(1'b0, REG_STATUS_MALFORMED, 16'd0, malformed);
    ring_access(1'b0, REG_STATUS_DROPPED, 16'd0, dropped);
    if ({malformed, dropped} !== status_line) begin
      fail($sformatf("STATUS_MALFORMED %0d and STATUS_DROPPED %0d, model %0d and %0d", malformed, dropped,
                     status_line[31:16], status_line[15:0]));
    end
    if (block_count * 5 != block_lines.size() || word_index != 0) begin
      fail($sformatf("%0d blocks and %0d words received, %0d blocks expected", block_count, word_index,
                     block_lines.size() / 5));
    end

    $display("TAPS %0d: %0d blocks in %0d cycles, %0d CARRIER_ENABLE writes", TAPS, block_count, edge_count,
             enable_writes);
    preamble_peak = 0;
    preamble_worst = 0;
    preamble_over = 0;
    for (int v = 0; v < VARIANTS; v++) begin
      if (fifo_peak[v][PREAMBLE] > preamble_peak) preamble_peak = fifo_peak[v][PREAMBLE];
      if (worst[v][PREAMBLE] > preamble_worst) preamble_worst = worst[v][PREAMBLE];
      preamble_over += over[v][PREAMBLE];
    end
    for (int v = 0; v < VARIANTS; v++) begin
      string list;
      if (!variant_seen[v]) continue;
      list = "";
      for (int length = 1; length < LENGTHS; length++) begin
        list = {list, $sformatf(" %0d", latency_of[v][NEXT][length])};
      end
      $display("LATENCY TAPS %0d %s: worst m %0d (k %0d samples), %0d of 31 over %0d, worst j %0d, %0d over",
               TAPS, variant_name(v), worst[v][NEXT], worst_length[v][NEXT], over[v][NEXT], LATENCY_LIMIT,
               worst[v][FIRST], over[v][FIRST]);
      $display("m latency by k length 1 to 31:%s", list);
    end
    $display("LATENCY TAPS %0d preamble bursts: worst %0d, %0d over %0d", TAPS, preamble_worst, preamble_over,
             LATENCY_LIMIT);
    if (!fifo_probed) begin
      return;
    end
    for (int v = 0; v < VARIANTS; v++) begin
      if (!variant_seen[v]) continue;
      $display("FIFO TAPS %0d %s: peak samples in j %0d, k %0d, m %0d", TAPS, variant_name(v), fifo_peak[v][FIRST],
               fifo_peak[v][CUT], fifo_peak[v][NEXT]);
    end
    $display("FIFO TAPS %0d preamble bursts: peak %0d samples", TAPS, preamble_peak);
  endtask

  initial begin
    cases_folder = "tests/cases";
    void'($value$plusargs("cases=%s", cases_folder));
    for (int v = 0; v < VARIANTS; v++) begin
      for (int r = 0; r < ROLES; r++) begin
        worst[v][r] = 0;
        worst_length[v][r] = 0;
        over[v][r] = 0;
        fifo_peak[v][r] = 0;
        variant_seen[v] = 1'b0;
        for (int length = 0; length < LENGTHS; length++) begin
          latency_of[v][r][length] = -1;
        end
      end
    end
    read_vectors();

    // Both resets for 60 ns, then all carriers enabled
    repeat (48) @(posedge core_clk);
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
    repeat (DRAIN_CYCLES) @(posedge core_clk);
    running = 1'b0;
    report();

    if (error_count == 0) begin
      $display("PASS latency TAPS %0d", TAPS);
      $display("BENCH PASS");
    end else begin
      $display("FAIL latency TAPS %0d: %0d errors", TAPS, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // CARRIER_ENABLE writes in the input
  initial begin
    logic [15:0] reply;
    int attempts;
    forever begin
      wait (enable_due);
      ring_access(1'b1, REG_CARRIER_ENABLE, enable_value, reply);
      attempts = 0;
      reply = 16'd1;
      while (reply[0] !== 1'b0 && attempts < 40) begin
        ring_access(1'b0, REG_CONFIG_BUSY, 16'd0, reply);
        attempts++;
      end
      if (reply[0] !== 1'b0) begin
        fail("CONFIG_BUSY stayed high after a CARRIER_ENABLE write");
      end
      @(posedge core_clk);
      enable_due = 1'b0;
    end
  end

  // Watchdog
  initial begin
    #(1ms);
    $display("FAIL latency TAPS %0d: watchdog", TAPS);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
