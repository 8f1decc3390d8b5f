// Scan shift through every chain of a level's netlist, in shift mode at 100 MHz
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MaxChains = 32;
  localparam int Extra = 64;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [MaxChains-1:0] scan_in = '0;
  logic [MaxChains-1:0] scan_out;

  scan_shift_dut dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks in phase, rising at 5 ns and every 10 ns after
  always #5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  int chains;
  int length [MaxChains];
  bit inverted [MaxChains];
  bit pattern [MaxChains][$];
  int first_defined [MaxChains];
  int first_wrong [MaxChains];
  logic wrong_value [MaxChains];

  // Chain file
  task automatic read_chains();
    string file_name;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", file_name);
    end
    chains = 0;
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_inverted) == 3) begin
      if (chain != chains || chain_length < 1) begin
        $fatal(1, "chain file %s: line %0d reads chain %0d of length %0d", file_name, chains + 1,
               chain, chain_length);
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      chains++;
    end
    if (!$feof(file) || chains == 0) begin
      $fatal(1, "chain file %s: unreadable after %0d chains", file_name, chains);
    end
    $fclose(file);
  endtask

  // One pseudo-random sequence per chain, so that swapped or joined chains show
  function automatic bit next_bit(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[31];
  endfunction

  initial begin
    int cycles;
    int unsigned state;
    int failures;
    logic expected;
    read_chains();

    cycles = 0;
    for (int chain = 0; chain < chains; chain++) begin
      cycles = (length[chain] + Extra > cycles) ? length[chain] + Extra : cycles;
    end
    for (int chain = 0; chain < chains; chain++) begin
      state = 32'h9e3779b9 * (chain + 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain].push_back(next_bit(state));
      end
      first_defined[chain] = -1;
      first_wrong[chain] = -1;
    end

    // Shift
    // Bit t enters at the falling edge before rising edge t. After a chain of L flops it
    // shows at scan_out just before rising edge t + L, and nothing defined may show earlier,
    // because every flop starts unknown.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < chains; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #4;
      for (int chain = 0; chain < chains; chain++) begin
        if (first_defined[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_defined[chain] = cycle;
        end
        if (cycle < length[chain]) begin
          expected = 1'bx;
        end else begin
          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain];
        end
        if (first_wrong[chain] < 0 && scan_out[chain] !== expected) begin
          first_wrong[chain] = cycle;
          wrong_value[chain] = scan_out[chain];
        end
      end
      #6;
    end

    // Results
    failures = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (first_wrong[chain] < 0) begin
        $display("PASS  chain %0d: pattern at scan_out after exactly %0d cycles, %0s, %0d bits compared",
                 chain, length[chain], inverted[chain] ? "inverted" : "true", cycles - length[chain]);
      end else begin
        failures++;
        $display("FAIL  chain %0d: %0d flops, first defined output at cycle %0d, first wrong value %b at cycle %0d",
                 chain, length[chain], first_defined[chain], wrong_value[chain], first_wrong[chain]);
      end
    end
    if (failures > 0) begin
      $display("scan_shift: FAILED, %0d of %0d chains", failures, chains);
      $fatal(1, "scan shift failed");
    end
    $display("scan_shift: passed, %0d chains", chains);
    $finish;
  end

endmodule
