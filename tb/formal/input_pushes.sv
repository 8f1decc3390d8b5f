// Proof that the burst FIFO's clock, gated, sees the input stage's offers in the push rules
module input_pushes (
  input logic        reset_request,
  input logic        scan_request,
  input logic        bi_valid,
  input logic        bi_first,
  input logic [3:0]  bi_carrier,
  input logic [31:0] bi_data,
  input logic [15:0] cfg_enable,
  input logic        cfg_wake,
  input logic        fifo_busy,
  input logic        filter_busy,
  input logic        back_busy
);

  // Core clock, toggled on every solver step
  (* gclk *) logic formal_clock;
  logic core_clk = 1'b0;

  always_ff @(posedge formal_clock) begin
    core_clk <= !core_clk;
  end

  // Reset and test enable change only at core edges, and the first edge sees a reset
  logic core_rst = 1'b1;
  logic scan_en;

  always_ff @(posedge core_clk) begin
    core_rst <= reset_request;
    scan_en  <= scan_request;
  end

  // Branch clock gate as the cell behaves: the enable is latched while the clock is low
  logic gate_enable;
  logic gate_open;
  logic enable_latched;
  logic gated_clk;

  always_latch begin
    if (!core_clk) begin
      enable_latched = gate_enable || scan_en;
    end
  end

  assign gated_clk = core_clk && enable_latched;

  logic        in_wake;
  logic        push;
  logic        push_first;
  logic [3:0]  push_carrier;
  logic [31:0] push_data;
  logic        abort;
  logic [3:0]  abort_carrier;

  iqc_input_stage u_input (
    .core_clk      (core_clk),
    .rst           (core_rst),
    .bi_valid      (bi_valid),
    .bi_first      (bi_first),
    .bi_carrier    (bi_carrier),
    .bi_data       (bi_data),
    .cfg_enable    (cfg_enable),
    .in_wake       (in_wake),
    .push          (push),
    .push_first    (push_first),
    .push_carrier  (push_carrier),
    .push_data     (push_data),
    .abort         (abort),
    .abort_carrier (abort_carrier)
  );

  // The busy terms of the gated units are free, with in_busy as iqc_front forms it
  iqc_gate_ctrl u_gate_ctrl (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_wake     (in_wake),
    .in_busy     (in_wake | push | abort | fifo_busy),
    .hb_busy     (filter_busy),
    .bk_busy     (back_busy),
    .cfg_wake    (cfg_wake),
    .gate_enable (gate_enable),
    .gate_open   (gate_open)
  );

  push_rules #(
    .ASSUME (1'b0)
  ) u_pushes (
    .clk        (gated_clk),
    .rst        (core_rst),
    .push       (push),
    .push_first (push_first),
    .abort      (abort)
  );

endmodule
