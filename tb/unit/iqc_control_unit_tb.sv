// Unit testbench of the ring node, the crossings, the branch gate and the resets

// Stand-in for the input stage and filter. It keeps the real input stage's two core_clk
// registers, so that the gate timing is exercised, and marks a gated history bit per
// carrier that cfg_enabled_pulse clears. Bit 0 of a sample's data reports it as
// malformed, bit 1 asks the back end stand-in to report a dropped block.
module iqc_front #(
  parameter int TAPS = 23
) (
  input  logic        core_clk,
  input  logic        gated_clk,
  input  logic        rst,
  input  logic        bi_valid,
  input  logic        bi_first,
  input  logic [3:0]  bi_carrier,
  input  logic [31:0] bi_data,
  input  logic [15:0] cfg_enable,
  input  logic [15:0] cfg_enabled_pulse,
  output logic        in_wake,
  output logic        in_busy,
  output logic        hb_busy,
  output logic        stat_malformed,
  output logic        dec_valid,
  output logic [3:0]  dec_carrier,
  output logic [3:0]  dec_index,
  output logic [15:0] dec_i,
  output logic [15:0] dec_q,
  output logic        dec_abort
);

  logic        first_valid;
  logic [3:0]  first_carrier;
  logic [31:0] first_data;
  logic        second_valid;
  logic        second_accepted;
  logic [3:0]  second_carrier;
  logic [31:0] second_data;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      first_valid    <= 1'b0;
      second_valid   <= 1'b0;
      stat_malformed <= 1'b0;
    end else begin
      first_valid    <= bi_valid;
      second_valid   <= first_valid;
      stat_malformed <= first_valid & first_data[0];
    end
    first_carrier   <= bi_carrier;
    first_data      <= bi_data;
    second_carrier  <= first_carrier;
    second_data     <= first_data;
    second_accepted <= cfg_enable[first_carrier];
  end

  assign in_wake = first_valid;
  assign in_busy = second_valid;

  logic [15:0] history_valid;
  logic [31:0] gated_samples;
  logic [31:0] accepted_samples;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      history_valid    <= '0;
      gated_samples    <= '0;
      accepted_samples <= '0;
      dec_valid        <= 1'b0;
    end else begin
      history_valid <= history_valid & ~cfg_enabled_pulse;
      dec_valid     <= second_valid & second_accepted;
      if (second_valid) begin
        gated_samples <= gated_samples + 32'd1;
      end
      if (second_valid && second_accepted) begin
        accepted_samples <= accepted_samples + 32'd1;
        history_valid    <= (history_valid & ~cfg_enabled_pulse) | (16'd1 << second_carrier);
      end
    end
    dec_carrier <= second_carrier;
    dec_q       <= second_data[15:0];
    dec_i       <= second_data[31:16];
  end

  assign hb_busy   = dec_valid;
  assign dec_index = 4'd0;
  assign dec_abort = 1'b0;

endmodule

// Stand-in for the block writer, quantizer and packer
module iqc_back (
  input  logic         gated_clk,
  input  logic         rst,
  input  logic         dec_valid,
  input  logic [3:0]   dec_carrier,
  input  logic [3:0]   dec_index,
  input  logic [15:0]  dec_i,
  input  logic [15:0]  dec_q,
  input  logic         dec_abort,
  input  logic [127:0] cfg_profile,
  input  logic [15:0]  cfg_enabled_pulse,
  output logic         bk_busy,
  output logic         stat_dropped,
  output logic         bo_valid,
  input  logic         bo_ready,
  output logic         bo_last,
  output logic [3:0]   bo_carrier,
  output logic [63:0]  bo_data
);

  logic [15:0][7:0] pulse_count;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stat_dropped <= 1'b0;
      pulse_count  <= '0;
      bo_valid     <= 1'b0;
    end else begin
      stat_dropped <= dec_valid & dec_q[1];
      for (int c = 0; c < 16; c++) begin
        if (cfg_enabled_pulse[c]) begin
          pulse_count[c] <= pulse_count[c] + 8'd1;
        end
      end
      bo_valid <= 1'b0;
    end
    bo_last    <= dec_abort | (dec_index == 4'd15) | bo_ready;
    bo_carrier <= dec_carrier;
    bo_data    <= {cfg_profile[63:0] ^ {dec_i, dec_q, dec_i, dec_q}};
  end

  assign bk_busy = stat_dropped;

endmodule

// Top node of the ring as the interface document describes it
module iqc_control_unit_top_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data
);

  logic        rst_stage;
  logic        rst;
  logic [15:0] scratch;

  always_ff @(posedge clk) begin
    rst_stage <= ~rst_n;
    rst       <= rst_stage;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data  <= '0;
      scratch   <= '0;
    end else begin
      out_valid <= in_valid;
      out_data  <= in_data;
      if (in_valid && !in_data[30]) begin
        if (in_data[29:26] == 4'd0) begin
          out_data[30] <= 1'b1;
          if (in_data[31]) begin
            if (in_data[25:16] == 10'h00F) begin
              scratch <= in_data[15:0];
            end
          end else begin
            case (in_data[25:16])
              10'h000: out_data[15:0] <= 16'h4951;
              10'h00F: out_data[15:0] <= scratch;
              default: out_data[15:0] <= 16'h0000;
            endcase
          end
        end else begin
          out_data[29:26] <= in_data[29:26] - 4'd1;
        end
      end
    end
  end

endmodule

module iqc_control_unit_tb;

  localparam int BRANCHES        = 8;
  localparam int CORE_PERIOD     = 1250;
  localparam int RING_PERIOD     = 10000;
  localparam int RESET_MINIMUM   = 40000;
  localparam int REFUSED_AT_LAST = 15;

  localparam logic [9:0] REG_NODE_ID          = 10'h000;
  localparam logic [9:0] REG_CARRIER_ENABLE   = 10'h001;
  localparam logic [9:0] REG_STATUS_MALFORMED = 10'h002;
  localparam logic [9:0] REG_STATUS_DROPPED   = 10'h003;
  localparam logic [9:0] REG_CONFIG_BUSY      = 10'h004;
  localparam logic [9:0] REG_SCRATCH          = 10'h00F;
  localparam logic [9:0] REG_PROFILE0         = 10'h010;

  int errors = 0;
  int checks = 0;

  // Clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  int   ring_jitter;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // The ring period wanders by up to 150 ps a cycle, so that the two clocks keep no fixed
  // phase.
  initial begin
    forever begin
      ring_jitter = int'($urandom_range(300)) - 150;
      #(RING_PERIOD / 2 + ring_jitter);
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
    end
  end

  // Resets
  logic                core_rst_n [BRANCHES];
  logic                ring_rst_n;

  // Branch inputs
  logic                bi_valid   [BRANCHES];
  logic                bi_first   [BRANCHES];
  logic [3:0]          bi_carrier [BRANCHES];
  logic [31:0]         bi_data    [BRANCHES];

  // Ring, with branch b between ring_valid[b + 1] and ring_valid[b + 2]. The bypass
  // feeds branch 0 straight from the source, so that its port is seen around a ring reset.
  logic                source_valid;
  logic [31:0]         source_data;
  logic                top_bypass;
  logic                top_valid;
  logic [31:0]         top_data;
  logic                ring_valid [1:BRANCHES + 1];
  logic [31:0]         ring_data  [1:BRANCHES + 1];

  // Probes
  logic [15:0]         core_enable      [BRANCHES];
  logic [127:0]        core_profile     [BRANCHES];
  logic                gate_enable      [BRANCHES];
  logic [15:0]         enabled_pulse    [BRANCHES];
  logic                second_valid     [BRANCHES];
  logic                core_rst         [BRANCHES];
  logic [15:0]         history_valid    [BRANCHES];
  logic [31:0]         gated_samples    [BRANCHES];
  logic [31:0]         accepted_samples [BRANCHES];
  logic [15:0][7:0]    pulse_count      [BRANCHES];
  logic                node_perform     [BRANCHES];
  logic                node_refuse      [BRANCHES];

  iqc_control_unit_top_node u_top_node (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .in_valid  (source_valid),
    .in_data   (source_data),
    .out_valid (top_valid),
    .out_data  (top_data)
  );

  assign ring_valid[1] = top_bypass ? source_valid : top_valid;
  assign ring_data[1]  = top_bypass ? source_data : top_data;

  for (genvar b = 0; b < BRANCHES; b++) begin : gen_branch
    logic        bo_valid;
    logic        bo_last;
    logic [3:0]  bo_carrier;
    logic [63:0] bo_data;
    logic [8:0]  scan_out;

    iqc_branch u_branch (
      .core_clk       (core_clk),
      .ring_clk       (ring_clk),
      .core_rst_n     (core_rst_n[b]),
      .ring_rst_n     (ring_rst_n),
      .bi_valid       (bi_valid[b]),
      .bi_first       (bi_first[b]),
      .bi_carrier     (bi_carrier[b]),
      .bi_data        (bi_data[b]),
      .bo_valid       (bo_valid),
      .bo_ready       (1'b1),
      .bo_last        (bo_last),
      .bo_carrier     (bo_carrier),
      .bo_data        (bo_data),
      .ring_in_valid  (ring_valid[b + 1]),
      .ring_in_data   (ring_data[b + 1]),
      .ring_out_valid (ring_valid[b + 2]),
      .ring_out_data  (ring_data[b + 2]),
      .scan_en        (1'b0),
      .scan_in        (9'd0),
      .scan_out       (scan_out)
    );

    assign core_enable[b]      = u_branch.cfg_enable;
    assign core_profile[b]     = u_branch.cfg_profile;
    assign gate_enable[b]      = u_branch.gate_enable;
    assign enabled_pulse[b]    = u_branch.cfg_enabled_pulse;
    assign second_valid[b]     = u_branch.u_front.second_valid;
    assign core_rst[b]         = u_branch.core_rst;
    assign history_valid[b]    = u_branch.u_front.history_valid;
    assign gated_samples[b]    = u_branch.u_front.gated_samples;
    assign accepted_samples[b] = u_branch.u_front.accepted_samples;
    assign pulse_count[b]      = u_branch.u_back.pulse_count;
    assign node_perform[b]     = u_branch.u_ring_node.perform;
    assign node_refuse[b]      = u_branch.u_ring_node.refuse;
  end

  // Gate monitors
  //
  // A sample in the second input register at a core edge whose gated edge is suppressed
  // would be lost, and an enable pulse outside an open gate would not reach the gated
  // state.
  bit monitors_on = 1'b0;

  always @(posedge core_clk) begin
    for (int b = 0; b < BRANCHES && monitors_on; b++) begin
      if (!core_rst[b] && second_valid[b] && !gate_enable[b]) begin
        fail($sformatf("branch %0d: sample in the input stage while the gate is closed", b));
      end
      if ((enabled_pulse[b] != 16'd0) && !gate_enable[b]) begin
        fail($sformatf("branch %0d: cfg_enabled_pulse while the gate is closed", b));
      end
    end
  end

  // Returned flits
  logic [31:0] returned [$];

  always @(posedge ring_clk) begin
    if (ring_valid[BRANCHES + 1]) begin
      returned.push_back(ring_data[BRANCHES + 1]);
    end
  end

  // Register model
  logic [15:0]      model_enable  [BRANCHES];
  logic [15:0][7:0] model_profile [BRANCHES];
  logic [15:0]      model_scratch [BRANCHES];
  logic [15:0]      model_top_scratch;
  int               malformed_sent [BRANCHES];
  int               dropped_sent   [BRANCHES];

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endfunction

  function automatic void expect_equal(logic [31:0] seen, logic [31:0] wanted, string what);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s: got 0x%08h, expected 0x%08h", what, seen, wanted));
    end
  endfunction

  function automatic logic [31:0] flit(logic write, logic done, logic [3:0] hop,
                                        logic [9:0] register, logic [15:0] data);
    return {write, done, hop, register, data};
  endfunction

  function automatic void model_ring_reset();
    for (int b = 0; b < BRANCHES; b++) begin
      model_enable[b]  = '0;
      model_profile[b] = '0;
      model_scratch[b] = '0;
    end
    model_top_scratch = '0;
  endfunction

  function automatic void model_core_reset(int b);
    malformed_sent[b] = 0;
    dropped_sent[b]   = 0;
  endfunction

  // Ring transactions
  task automatic ring_sequence(input logic [31:0] flits [$], output logic [31:0] backs [$]);
    returned.delete();
    backs.delete();
    foreach (flits[i]) begin
      @(negedge ring_clk);
      source_valid = 1'b1;
      source_data  = flits[i];
    end
    @(negedge ring_clk);
    source_valid = 1'b0;
    source_data  = '0;
    repeat (BRANCHES + 6) @(negedge ring_clk);
    backs = returned;
    returned.delete();
  endtask

  task automatic ring_send(input logic [31:0] sent, output logic [31:0] back, output bit came_back);
    logic [31:0] flits [$];
    logic [31:0] backs [$];
    flits.push_back(sent);
    ring_sequence(flits, backs);
    came_back = (backs.size() == 1);
    back = came_back ? backs[0] : '0;
    if (backs.size() > 1) begin
      fail($sformatf("flit 0x%08h came back %0d times", sent, backs.size()));
    end
  endtask

  function automatic logic [3:0] hop_of(int node);
    return 4'(node);
  endfunction

  // Node 0 is the top node, node b + 1 is branch b
  task automatic ring_write(int node, logic [9:0] register, logic [15:0] data);
    logic [31:0] back;
    bit          came_back;
    ring_send(flit(1'b1, 1'b0, hop_of(node), register, data), back, came_back);
    checks++;
    if (!came_back || back !== flit(1'b1, 1'b1, 4'd0, register, data)) begin
      fail($sformatf("write node %0d register 0x%03h: came back %0d as 0x%08h",
                     node, register, came_back, back));
    end
  endtask

  task automatic ring_read(int node, logic [9:0] register, output logic [15:0] data,
                           output bit performed);
    logic [31:0] back;
    bit          came_back;
    ring_send(flit(1'b0, 1'b0, hop_of(node), register, 16'h5A5A), back, came_back);
    performed = came_back && back[30];
    data = back[15:0];
    checks++;
    if (!came_back) begin
      fail($sformatf("read node %0d register 0x%03h: lost", node, register));
    end else if (performed && back[31:16] !== {1'b0, 1'b1, 4'd0, register}) begin
      fail($sformatf("read node %0d register 0x%03h: came back as 0x%08h", node, register, back));
    end
  endtask

  task automatic expect_read(int node, logic [9:0] register, logic [15:0] wanted);
    logic [15:0] data;
    bit          performed;
    ring_read(node, register, data, performed);
    if (!performed) begin
      fail($sformatf("read node %0d register 0x%03h: not performed", node, register));
    end else begin
      expect_equal(32'(data), 32'(wanted), $sformatf("node %0d register 0x%03h", node, register));
    end
  endtask

  // Configuration writes that keep the model
  task automatic write_enable(int b, logic [15:0] value);
    ring_write(b + 1, REG_CARRIER_ENABLE, value);
    model_enable[b] = value;
  endtask

  task automatic write_profile(int b, int carrier, logic [15:0] value);
    ring_write(b + 1, REG_PROFILE0 + 10'(carrier), value);
    model_profile[b][carrier] = value[7:0];
  endtask

  task automatic wait_config_idle(int b);
    logic [15:0] data;
    bit          performed;
    int          polls;
    polls = 0;
    do begin
      ring_read(b + 1, REG_CONFIG_BUSY, data, performed);
      polls++;
    end while ((!performed || data[0]) && polls < 60);
    if (polls >= 60) begin
      fail($sformatf("branch %0d: CONFIG_BUSY did not fall", b));
    end
  endtask

  task automatic check_core_copy(int b, string what);
    expect_equal(32'(core_enable[b]), 32'(model_enable[b]),
                 $sformatf("%s: branch %0d core enable table", what, b));
    checks++;
    if (core_profile[b] !== model_profile[b]) begin
      fail($sformatf("%s: branch %0d core profiles 0x%032h, expected 0x%032h",
                     what, b, core_profile[b], model_profile[b]));
    end
  endtask

  task automatic check_branch_registers(int b);
    expect_read(b + 1, REG_NODE_ID, 16'h4942);
    expect_read(b + 1, REG_CARRIER_ENABLE, model_enable[b]);
    expect_read(b + 1, REG_SCRATCH, model_scratch[b]);
    for (int c = 0; c < 16; c++) begin
      expect_read(b + 1, REG_PROFILE0 + 10'(c), {8'd0, model_profile[b][c]});
    end
  endtask

  task automatic check_all_registers();
    expect_read(0, REG_NODE_ID, 16'h4951);
    expect_read(0, REG_SCRATCH, model_top_scratch);
    for (int b = 0; b < BRANCHES; b++) begin
      check_branch_registers(b);
    end
  endtask

  task automatic check_all_core_copies(string what);
    for (int b = 0; b < BRANCHES; b++) begin
      wait_config_idle(b);
      check_core_copy(b, what);
    end
  endtask

  task automatic core_reset(int b, int length);
    core_rst_n[b] = 1'b0;
    #(length);
    core_rst_n[b] = 1'b1;
    model_core_reset(b);
  endtask

  // The ring ports accept a flit from the third ring edge after the release
  task automatic ring_reset(int length);
    ring_rst_n = 1'b0;
    #(length);
    ring_rst_n = 1'b1;
    model_ring_reset();
    repeat (2) @(posedge ring_clk);
  endtask

  // Branch input
  task automatic send_burst(int b, logic [3:0] carrier, logic [1:0] marks);
    for (int s = 0; s < 32; s++) begin
      @(negedge core_clk);
      bi_valid[b]   = 1'b1;
      bi_first[b]   = (s == 0);
      bi_carrier[b] = carrier;
      bi_data[b]    = {$urandom()} & 32'hFFFF_FFFC | 32'(marks);
    end
    @(negedge core_clk);
    bi_valid[b] = 1'b0;
    bi_first[b] = 1'b0;
  endtask

  // Returns at the ring edge where branch b performs an access
  task automatic wait_performed(int b);
    do begin
      @(posedge ring_clk);
    end while (!node_perform[b]);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_gate_closed(int b);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 20 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
      quiet = gate_enable[b] ? 0 : quiet + 1;
    end
    checks++;
    if (quiet < 20) begin
      fail($sformatf("branch %0d: gate did not close", b));
    end
  endtask

  // Tests

  task automatic test_defaults();
    $display("%0t test: defaults and node identities", $time);
    check_all_registers();
    for (int b = 0; b < BRANCHES; b++) begin
      expect_read(b + 1, REG_CONFIG_BUSY, 16'd0);
      expect_read(b + 1, REG_STATUS_MALFORMED, 16'd0);
      expect_read(b + 1, REG_STATUS_DROPPED, 16'd0);
      check_core_copy(b, "after power-up");
      wait_gate_closed(b);
    end
  endtask

  task automatic test_register_map();
    $display("%0t test: register map of a branch node", $time);
    expect_read(3, 10'h005, 16'd0);
    expect_read(3, 10'h3FF, 16'd0);
    expect_read(3, 10'h020, 16'd0);
    ring_write(3, 10'h005, 16'hFFFF);
    ring_write(3, REG_NODE_ID, 16'h1234);
    ring_write(3, REG_STATUS_MALFORMED, 16'h1234);
    ring_write(3, REG_STATUS_DROPPED, 16'h1234);
    ring_write(3, REG_CONFIG_BUSY, 16'h1234);
    expect_read(3, REG_NODE_ID, 16'h4942);
    expect_read(3, REG_STATUS_MALFORMED, 16'd0);
    expect_read(3, REG_STATUS_DROPPED, 16'd0);
    write_profile(2, 9, 16'hABCD);
    expect_read(3, REG_PROFILE0 + 10'd9, 16'h00CD);
    check_all_registers();
  endtask

  task automatic test_each_node_alone();
    logic [15:0] value;
    $display("%0t test: a write changes only its target node", $time);
    for (int node = 0; node <= BRANCHES; node++) begin
      value = 16'($urandom());
      ring_write(node, REG_SCRATCH, value);
      if (node == 0) begin
        model_top_scratch = value;
      end else begin
        model_scratch[node - 1] = value;
      end
      check_all_registers();
    end
    for (int b = 0; b < BRANCHES; b++) begin
      write_enable(b, 16'($urandom()));
      write_profile(b, int'($urandom_range(15)), 16'($urandom()));
      check_all_registers();
    end
    check_all_core_copies("after writes to each node");
  endtask

  task automatic test_hop_counts();
    logic [31:0] back;
    bit          came_back;
    logic [31:0] sent;
    $display("%0t test: hop counts 0 to 15", $time);
    for (int hop = 0; hop < 16; hop++) begin
      sent = flit(1'b1, 1'b0, 4'(hop), REG_SCRATCH, 16'hC000 | 16'(hop));
      ring_send(sent, back, came_back);
      checks++;
      if (!came_back) begin
        fail($sformatf("hop %0d: flit lost", hop));
      end else if (hop <= BRANCHES) begin
        expect_equal(back, flit(1'b1, 1'b1, 4'd0, REG_SCRATCH, 16'hC000 | 16'(hop)),
                     $sformatf("hop %0d write", hop));
        if (hop == 0) begin
          model_top_scratch = 16'hC000 | 16'(hop);
        end else begin
          model_scratch[hop - 1] = 16'hC000 | 16'(hop);
        end
      end else begin
        expect_equal(back, flit(1'b1, 1'b0, 4'(hop - BRANCHES - 1), REG_SCRATCH,
                                16'hC000 | 16'(hop)), $sformatf("hop %0d write", hop));
      end
      check_all_registers();
    end
    for (int hop = BRANCHES + 1; hop < 16; hop++) begin
      sent = flit(1'b0, 1'b0, 4'(hop), REG_NODE_ID, 16'h0101);
      ring_send(sent, back, came_back);
      checks++;
      if (!came_back) begin
        fail($sformatf("hop %0d read: flit lost", hop));
      end else begin
        expect_equal(back, flit(1'b0, 1'b0, 4'(hop - BRANCHES - 1), REG_NODE_ID, 16'h0101),
                     $sformatf("hop %0d read", hop));
      end
    end
  endtask

  task automatic test_done_flits();
    logic [31:0] flits [$];
    logic [31:0] backs [$];
    $display("%0t test: flits with done set pass unchanged", $time);
    for (int i = 0; i < 40; i++) begin
      flits.push_back(32'($urandom()) | 32'h4000_0000);
    end
    ring_sequence(flits, backs);
    expect_equal(32'(backs.size()), 32'(flits.size()), "done flits returned");
    foreach (backs[i]) begin
      if (i < flits.size()) begin
        expect_equal(backs[i], flits[i], $sformatf("done flit %0d", i));
      end
    end
    check_all_registers();
  endtask

  task automatic test_back_to_back();
    logic [31:0] flits [$];
    logic [31:0] backs [$];
    logic [31:0] wanted [$];
    logic [15:0] value;
    int          node;
    $display("%0t test: back-to-back flits", $time);
    for (int i = 0; i < 30; i++) begin
      node = int'($urandom_range(BRANCHES));
      value = 16'($urandom());
      if (i % 3 == 2) begin
        flits.push_back(flit(1'b0, 1'b0, hop_of(node), REG_NODE_ID, 16'h0));
        wanted.push_back(flit(1'b0, 1'b1, 4'd0, REG_NODE_ID, node == 0 ? 16'h4951 : 16'h4942));
      end else begin
        flits.push_back(flit(1'b1, 1'b0, hop_of(node), REG_SCRATCH, value));
        wanted.push_back(flit(1'b1, 1'b1, 4'd0, REG_SCRATCH, value));
        if (node == 0) begin
          model_top_scratch = value;
        end else begin
          model_scratch[node - 1] = value;
        end
      end
    end
    ring_sequence(flits, backs);
    expect_equal(32'(backs.size()), 32'(wanted.size()), "back-to-back flits returned");
    foreach (backs[i]) begin
      if (i < wanted.size()) begin
        expect_equal(backs[i], wanted[i], $sformatf("back-to-back flit %0d", i));
      end
    end
    check_all_registers();
  endtask

  task automatic test_config_busy();
    logic [31:0] flits [$];
    logic [31:0] backs [$];
    logic [15:0] value;
    $display("%0t test: CONFIG_BUSY", $time);
    for (int b = 0; b < BRANCHES; b++) begin
      value = 16'($urandom());
      flits.delete();
      flits.push_back(flit(1'b1, 1'b0, hop_of(b + 1), REG_CARRIER_ENABLE, value));
      flits.push_back(flit(1'b0, 1'b0, hop_of(b + 1), REG_CONFIG_BUSY, 16'h0));
      ring_sequence(flits, backs);
      model_enable[b] = value;
      expect_equal(32'(backs.size()), 32'd2, "write and busy read returned");
      if (backs.size() == 2) begin
        expect_equal(backs[1], flit(1'b0, 1'b1, 4'd0, REG_CONFIG_BUSY, 16'd1),
                     $sformatf("branch %0d CONFIG_BUSY right after a write", b));
      end
      wait_config_idle(b);
      check_core_copy(b, "once CONFIG_BUSY is low");
    end

    // Writes during a transfer reach the core in the next one
    for (int i = 0; i < 10; i++) begin
      flits.delete();
      for (int w = 0; w < 4; w++) begin
        value = 16'($urandom());
        flits.push_back(flit(1'b1, 1'b0, hop_of(5), REG_CARRIER_ENABLE, value));
        model_enable[4] = value;
        flits.push_back(flit(1'b1, 1'b0, hop_of(5), REG_PROFILE0 + 10'(w), value));
        model_profile[4][w] = value[7:0];
      end
      ring_sequence(flits, backs);
      wait_config_idle(4);
      check_core_copy(4, "after writes during transfers");
    end
  endtask

  task automatic test_refusal();
    logic [31:0] back;
    bit          came_back;
    logic [15:0] value;
    $display("%0t test: accesses refused during a core reset", $time);
    for (int b = 0; b < BRANCHES; b++) begin
      core_rst_n[b] = 1'b0;
      #(RESET_MINIMUM + 20000);
      value = 16'($urandom());
      ring_send(flit(1'b1, 1'b0, hop_of(b + 1), REG_CARRIER_ENABLE, value), back, came_back);
      expect_equal(back, flit(1'b1, 1'b0, 4'(REFUSED_AT_LAST - (BRANCHES - 1 - b)),
                              REG_CARRIER_ENABLE, value),
                   $sformatf("branch %0d write during core reset", b));
      ring_send(flit(1'b0, 1'b0, hop_of(b + 1), REG_SCRATCH, 16'h7777), back, came_back);
      expect_equal(back, flit(1'b0, 1'b0, 4'(REFUSED_AT_LAST - (BRANCHES - 1 - b)),
                              REG_SCRATCH, 16'h7777),
                   $sformatf("branch %0d read during core reset", b));
      if (b != BRANCHES - 1) begin
        expect_read(b + 2, REG_NODE_ID, 16'h4942);
      end
      expect_read(0, REG_NODE_ID, 16'h4951);
      core_rst_n[b] = 1'b1;
      model_core_reset(b);
    end
    check_all_registers();
    check_all_core_copies("after refused writes");
  endtask

  task automatic test_reset_ends_in_flight();
    logic [31:0] back;
    bit          came_back;
    logic [15:0] value;
    int          b;
    int          performed_count;
    int          first_refused;
    $display("%0t test: core reset ends while the flit travels", $time);
    performed_count = 0;
    first_refused = -1;
    for (int offset = 0; offset < 8 * 14; offset++) begin
      b = (offset % 2 == 0) ? BRANCHES - 1 : 2;
      core_rst_n[b] = 1'b0;
      #(RESET_MINIMUM + 10000);
      value = 16'($urandom());
      fork
        ring_send(flit(1'b1, 1'b0, hop_of(b + 1), REG_CARRIER_ENABLE, value), back, came_back);
        begin
          @(negedge ring_clk);
          #(offset * CORE_PERIOD);
          core_rst_n[b] = 1'b1;
          model_core_reset(b);
        end
      join
      checks++;
      if (!came_back) begin
        fail($sformatf("offset %0d: flit lost", offset));
      end else if (back[30]) begin
        expect_equal(back, flit(1'b1, 1'b1, 4'd0, REG_CARRIER_ENABLE, value),
                     $sformatf("offset %0d performed flit", offset));
        model_enable[b] = value;
        performed_count++;
      end else begin
        if (first_refused < 0) begin
          first_refused = offset;
        end
        expect_equal(back, flit(1'b1, 1'b0, 4'(REFUSED_AT_LAST - (BRANCHES - 1 - b)),
                                REG_CARRIER_ENABLE, value),
                     $sformatf("offset %0d refused flit", offset));
      end
      expect_read(b + 1, REG_CARRIER_ENABLE, model_enable[b]);
      wait_config_idle(b);
      check_core_copy(b, $sformatf("release offset %0d", offset));
    end
    $display("  performed %0d of %0d, first refused at a release %0d core cycles after injection",
             performed_count, 8 * 14, first_refused);
    check_all_registers();
  endtask

  task automatic test_first_access_after_core_reset();
    logic [31:0] flits [$];
    logic [31:0] backs [$];
    int          released_at;
    int          performed_at;
    int          worst;
    bit          performed;
    $display("%0t test: accesses in the ring cycles after a core reset ends", $time);
    worst = 0;
    for (int trial = 0; trial < 24; trial++) begin
      core_rst_n[0] = 1'b0;
      #(RESET_MINIMUM);
      flits.delete();
      for (int i = 0; i < 8; i++) begin
        flits.push_back(flit(1'b0, 1'b0, hop_of(1), REG_NODE_ID, 16'h0));
      end
      performed = 1'b0;
      released_at = 0;
      performed_at = 0;
      fork
        ring_sequence(flits, backs);
        begin
          @(negedge ring_clk);
          #(int'($urandom_range(RING_PERIOD)));
          core_rst_n[0] = 1'b1;
          released_at = int'($time);
          model_core_reset(0);
        end
        repeat (BRANCHES + 2) begin
          @(posedge ring_clk);
          if (node_perform[0] && !performed) begin
            performed = 1'b1;
            performed_at = int'($time);
          end
          if (node_refuse[0] && performed) begin
            fail($sformatf("trial %0d: refused after an access was performed", trial));
          end
        end
      join
      checks++;
      if (!performed) begin
        fail($sformatf("trial %0d: no access performed after the core reset", trial));
      end else if (performed_at - released_at > worst) begin
        worst = performed_at - released_at;
      end
      wait_config_idle(0);
      check_core_copy(0, "after core reset");
    end
    $display("  accesses performed from at most %0d ps after the core reset pin rose", worst);
  endtask

  task automatic test_even_odd_writes();
    $display("%0t test: each reset alone after an even and an odd number of writes", $time);
    for (int writes = 1; writes <= 4; writes++) begin
      for (int b = 0; b < BRANCHES; b++) begin
        for (int w = 0; w < writes; w++) begin
          write_enable(b, 16'($urandom()) | 16'h0001);
          write_profile(b, w, 16'($urandom()));
        end
      end
      check_all_core_copies($sformatf("after %0d writes", writes));

      core_reset(3, RESET_MINIMUM);
      wait_config_idle(3);
      check_core_copy(3, $sformatf("core reset after %0d writes", writes));
      check_branch_registers(3);
      test_traffic(3);

      ring_reset(RESET_MINIMUM);
      check_all_core_copies($sformatf("ring reset after %0d writes", writes));
      check_all_registers();
      test_traffic(3);
    end
  endtask

  // A burst of carrier 0 is accepted exactly when the core table enables it
  task automatic test_traffic(int b);
    logic [31:0] start_count;
    start_count = accepted_samples[b];
    send_burst(b, 4'd0, 2'b00);
    wait_core(10);
    expect_equal(accepted_samples[b] - start_count, model_enable[b][0] ? 32'd32 : 32'd0,
                 $sformatf("branch %0d samples accepted from a burst", b));
  endtask

  task automatic test_reset_in_each_cycle(string kind);
    logic [15:0] value;
    int          b;
    $display("%0t test: %s reset at minimum length in each cycle of a transfer", $time, kind);
    b = BRANCHES - 1;
    for (int offset = 0; offset < 96; offset++) begin
      write_enable(b, 16'($urandom()) | 16'h8000);
      write_profile(b, offset % 16, 16'($urandom()));
      wait_config_idle(b);
      value = 16'($urandom()) | 16'h0002;
      fork
        ring_write(b + 1, REG_CARRIER_ENABLE, value);
        begin
          wait_performed(b);
          #(offset * CORE_PERIOD);
          if (kind == "core") begin
            core_reset(b, RESET_MINIMUM);
          end else if (kind == "ring") begin
            ring_reset(RESET_MINIMUM);
          end else begin
            ring_rst_n = 1'b0;
            core_reset(b, RESET_MINIMUM);
            ring_rst_n = 1'b1;
            repeat (2) @(posedge ring_clk);
          end
        end
      join
      model_enable[b] = value;
      if (kind != "core") begin
        model_ring_reset();
      end
      wait_config_idle(b);
      check_core_copy(b, $sformatf("%s reset at offset %0d", kind, offset));
    end
    check_all_registers();
    check_all_core_copies($sformatf("after the %s reset sweep", kind));
  endtask

  task automatic test_short_core_reset();
    logic [15:0] value;
    int          b;
    int          length;
    $display("%0t test: core resets of a few core cycles", $time);
    for (int offset = 0; offset < 120; offset++) begin
      b = 6;
      value = 16'($urandom()) | 16'h0100;
      length = int'($urandom_range(1, 6)) * CORE_PERIOD + int'($urandom_range(CORE_PERIOD));
      fork
        write_enable(b, value);
        begin
          wait_performed(b);
          #(offset * CORE_PERIOD);
          core_reset(b, length);
        end
      join
      wait_config_idle(b);
      check_core_copy(b, $sformatf("short core reset at offset %0d", offset));
    end

    // The same while idle, between two ring edges
    for (int trial = 0; trial < 40; trial++) begin
      @(posedge ring_clk);
      #(int'($urandom_range(3000)));
      core_reset(b, int'($urandom_range(2, 5)) * CORE_PERIOD);
      wait_config_idle(b);
      check_core_copy(b, $sformatf("short idle core reset %0d", trial));
      checks++;
      if (core_enable[b] == 16'd0) begin
        fail("short idle core reset left the carriers disabled");
      end
    end
    test_traffic(b);
  endtask

  task automatic test_idle_enable();
    logic [7:0] pulses_before;
    logic [31:0] accepted_before;
    int          b;
    int          carrier;
    $display("%0t test: enabling and disabling a carrier while the gate is closed", $time);
    b = 2;
    carrier = 5;
    write_enable(b, 16'h0001 << carrier);
    wait_config_idle(b);
    send_burst(b, 4'(carrier), 2'b00);
    wait_gate_closed(b);
    expect_equal(32'(history_valid[b][carrier]), 32'd1, "history bit after a burst");

    // Disable while closed, then a burst is dropped
    pulses_before = pulse_count[b][carrier];
    write_enable(b, 16'h0000);
    wait_config_idle(b);
    wait_gate_closed(b);
    expect_equal(32'(pulse_count[b][carrier]), 32'(pulses_before), "no pulse on a disable");
    accepted_before = accepted_samples[b];
    send_burst(b, 4'(carrier), 2'b00);
    wait_core(10);
    expect_equal(accepted_samples[b], accepted_before, "burst of a disabled carrier");
    wait_gate_closed(b);

    // Re-enable while closed
    write_enable(b, 16'h0001 << carrier);
    wait_config_idle(b);
    expect_equal(32'(pulse_count[b][carrier]), 32'(pulses_before) + 32'd1,
                 "gated registers saw one enable pulse");
    expect_equal(32'(history_valid[b][carrier]), 32'd0, "history bit cleared by the enable");
    wait_gate_closed(b);
    accepted_before = accepted_samples[b];
    send_burst(b, 4'(carrier), 2'b00);
    wait_core(10);
    expect_equal(accepted_samples[b] - accepted_before, 32'd32, "first burst after the enable");
    expect_equal(32'(history_valid[b][carrier]), 32'd1, "history bit after the first burst");

    // Enable another carrier alongside, and check that only it is pulsed
    wait_gate_closed(b);
    pulses_before = pulse_count[b][carrier];
    write_enable(b, (16'h0001 << carrier) | 16'h0400);
    wait_config_idle(b);
    expect_equal(32'(pulse_count[b][carrier]), 32'(pulses_before), "no pulse for a kept carrier");
    expect_equal(32'(history_valid[b][carrier]), 32'd1, "kept carrier keeps its history");
  endtask

  task automatic test_gate_catches_samples();
    $display("%0t test: the gate opens in time for every sample", $time);
    for (int b = 0; b < BRANCHES; b++) begin
      write_enable(b, 16'hFFFF);
    end
    for (int b = 0; b < BRANCHES; b++) begin
      wait_config_idle(b);
    end
    for (int trial = 0; trial < 16; trial++) begin
      logic [31:0] start_count;
      int          b;
      b = trial % BRANCHES;
      wait_gate_closed(b);
      start_count = gated_samples[b];
      send_burst(b, 4'(trial), 2'b00);
      wait_core(10);
      expect_equal(gated_samples[b] - start_count, 32'd32, "samples seen behind the gate");
    end
  endtask

  task automatic test_status();
    int b;
    $display("%0t test: status counters", $time);
    b = 4;
    write_enable(b, 16'hFFFF);
    wait_config_idle(b);
    core_reset(b, RESET_MINIMUM);
    wait_config_idle(b);
    for (int i = 0; i < 6; i++) begin
      logic [1:0] marks;
      marks = 2'($urandom());
      send_burst(b, 4'(i), marks);
      malformed_sent[b] += marks[0] ? 32 : 0;
      dropped_sent[b]   += marks[1] ? 32 : 0;
      #(400000);
      expect_read(b + 1, REG_STATUS_MALFORMED, 16'(malformed_sent[b]));
      expect_read(b + 1, REG_STATUS_DROPPED, 16'(dropped_sent[b]));
    end

    // A ring reset alone keeps the counts, which live in the core
    ring_reset(RESET_MINIMUM);
    #(400000);
    expect_read(b + 1, REG_STATUS_MALFORMED, 16'(malformed_sent[b]));
    expect_read(b + 1, REG_STATUS_DROPPED, 16'(dropped_sent[b]));

    // A core reset clears them
    core_reset(b, RESET_MINIMUM);
    #(400000);
    expect_read(b + 1, REG_STATUS_MALFORMED, 16'd0);
    expect_read(b + 1, REG_STATUS_DROPPED, 16'd0);

    // Saturation
    write_enable(b, 16'hFFFF);
    wait_config_idle(b);
    for (int i = 0; i < 2050; i++) begin
      send_burst(b, 4'(i), 2'b11);
    end
    #(400000);
    expect_read(b + 1, REG_STATUS_MALFORMED, 16'hFFFF);
    expect_read(b + 1, REG_STATUS_DROPPED, 16'hFFFF);
  endtask

  task automatic test_ring_reset_edges();
    logic [15:0] early_value;
    logic [15:0] first_value;
    bit          core_held;
    $display("%0t test: flits around a ring reset", $time);
    for (int trial = 0; trial < 8; trial++) begin
      early_value = 16'($urandom());
      first_value = 16'($urandom());

      // Flits in flight are dropped
      returned.delete();
      @(negedge ring_clk);
      source_valid = 1'b1;
      source_data  = flit(1'b1, 1'b0, hop_of(BRANCHES), REG_SCRATCH, early_value);
      @(negedge ring_clk);
      source_valid = 1'b0;
      repeat (trial % 4) @(negedge ring_clk);
      ring_rst_n = 1'b0;
      #(RESET_MINIMUM);
      @(posedge ring_clk);
      #(100);
      ring_rst_n = 1'b1;
      model_ring_reset();
      repeat (BRANCHES + 4) @(negedge ring_clk);
      expect_equal(32'(returned.size()), 32'd0, "flits returned across a ring reset");

      // A flit sampled at edge 2 is ignored and one at edge 3 is performed. In odd trials
      // the target's core reset, asserted together with the ring reset, lasts longer, and
      // the flit at edge 3 is refused.
      core_held = (trial % 2 == 1);
      ring_rst_n = 1'b0;
      core_rst_n[trial] = !core_held;
      #(RESET_MINIMUM);
      @(posedge ring_clk);
      #(100);
      ring_rst_n = 1'b1;
      model_ring_reset();
      returned.delete();
      top_bypass = 1'b1;
      @(posedge ring_clk);
      #(100);
      source_valid = 1'b1;
      source_data  = flit(1'b1, 1'b0, hop_of(0), REG_SCRATCH, early_value);
      @(posedge ring_clk);
      #(100);
      source_data  = flit(1'b1, 1'b0, hop_of(trial), REG_CARRIER_ENABLE, first_value);
      @(posedge ring_clk);
      #(100);
      source_valid = 1'b0;
      repeat (BRANCHES + 4) @(negedge ring_clk);
      top_bypass = 1'b0;
      expect_equal(32'(returned.size()), 32'd1, "flits returned after a ring reset");
      if (returned.size() == 1 && core_held) begin
        expect_equal(returned[0], flit(1'b1, 1'b0, 4'(REFUSED_AT_LAST - (BRANCHES - 1 - trial)),
                                       REG_CARRIER_ENABLE, first_value),
                     "flit at edge 3 after a ring reset, core still in reset");
      end else if (returned.size() == 1) begin
        expect_equal(returned[0], flit(1'b1, 1'b1, 4'd0, REG_CARRIER_ENABLE, first_value),
                     "flit at edge 3 after a ring reset");
        model_enable[trial] = first_value;
      end
      if (core_held) begin
        core_rst_n[trial] = 1'b1;
        model_core_reset(trial);
      end
      check_all_registers();
      check_all_core_copies("after a ring reset");
    end
  endtask

  initial begin
    ring_rst_n = 1'b0;
    top_bypass = 1'b0;
    source_valid = 1'b0;
    source_data  = '0;
    for (int b = 0; b < BRANCHES; b++) begin
      core_rst_n[b] = 1'b0;
      bi_valid[b]   = 1'b0;
      bi_first[b]   = 1'b0;
      bi_carrier[b] = '0;
      bi_data[b]    = '0;
      model_core_reset(b);
    end
    model_ring_reset();
    #(RESET_MINIMUM + 33000);
    ring_rst_n = 1'b1;
    #(7000);
    for (int b = 0; b < BRANCHES; b++) begin
      core_rst_n[b] = 1'b1;
    end
    #(200000);
    monitors_on = 1'b1;

    test_defaults();
    test_register_map();
    test_each_node_alone();
    test_hop_counts();
    test_done_flits();
    test_back_to_back();
    test_config_busy();
    test_refusal();
    test_reset_ends_in_flight();
    test_first_access_after_core_reset();
    test_even_odd_writes();
    test_reset_in_each_cycle("core");
    test_reset_in_each_cycle("ring");
    test_reset_in_each_cycle("both");
    test_short_core_reset();
    test_idle_enable();
    test_gate_catches_samples();
    test_ring_reset_edges();
    test_status();

    if (errors == 0) begin
      $display("PASS control unit: %0d checks", checks);
      $finish;
    end else begin
      $display("FAIL control unit: %0d errors in %0d checks", errors, checks);
      $fatal(1);
    end
  end

endmodule
