// Lockstep testbench of the quantizer alone: the grade's beside release 1.3's
//
// The block reader of the partition never issues two blocks of one carrier back to back, so
// this bench drives the quantizer's inputs directly. Blocks of a few carriers follow each
// other with no gap or gaps of one to three cycles, which forwards the loop's errors from one
// block to the next and writes them back in the cycle that the next block reads them.
module iqc_quantizer_lockstep_tb;

  import iqc_tb_pkg::*;

  logic         clk;
  logic         rst;
  logic         sample_valid;
  logic [3:0]   sample_index;
  logic [31:0]  sample_data;
  logic [3:0]   sample_carrier;
  logic [2:0]   sample_exponent;
  logic [127:0] cfg_profile;
  logic [15:0]  cfg_enabled_pulse;

  logic         grade_valid;
  logic [3:0]   grade_index;
  logic [8:0]   grade_i;
  logic [8:0]   grade_q;
  logic [3:0]   grade_carrier;
  logic [2:0]   grade_exponent;
  logic         grade_busy;

  logic         release_valid;
  logic [3:0]   release_index;
  logic [8:0]   release_i;
  logic [8:0]   release_q;
  logic [3:0]   release_carrier;
  logic [2:0]   release_exponent;
  logic         release_busy;

  iqc_quantizer u_grade (
    .clk               (clk),
    .rst               (rst),
    .sample_valid      (sample_valid),
    .sample_index      (sample_index),
    .sample_data       (sample_data),
    .sample_carrier    (sample_carrier),
    .sample_exponent   (sample_exponent),
    .cfg_profile       (cfg_profile),
    .cfg_enabled_pulse (cfg_enabled_pulse),
    .mantissa_valid    (grade_valid),
    .mantissa_index    (grade_index),
    .mantissa_i        (grade_i),
    .mantissa_q        (grade_q),
    .mantissa_carrier  (grade_carrier),
    .mantissa_exponent (grade_exponent),
    .busy              (grade_busy)
  );

  r13_iqc_quantizer u_release (
    .clk               (clk),
    .rst               (rst),
    .sample_valid      (sample_valid),
    .sample_index      (sample_index),
    .sample_data       (sample_data),
    .sample_carrier    (sample_carrier),
    .sample_exponent   (sample_exponent),
    .cfg_profile       (cfg_profile),
    .cfg_enabled_pulse (cfg_enabled_pulse),
    .mantissa_valid    (release_valid),
    .mantissa_index    (release_index),
    .mantissa_i        (release_i),
    .mantissa_q        (release_q),
    .mantissa_carrier  (release_carrier),
    .mantissa_exponent (release_exponent),
    .busy              (release_busy)
  );

  int        seed;
  int        blocks;
  iqc_random rng;
  logic      started;
  longint    compared;
  longint    samples_out;
  longint    saturated;
  int        mismatches;
  int        gaps [4];
  longint    forwarded;
  longint    bypassed;

  // How often a new block takes its errors from the block ahead of it in the pipeline
  always @(posedge clk) begin
    if (started && u_grade.block_first && !u_grade.block_clear) begin
      forwarded += u_grade.forward_ahead;
      bypassed += u_grade.store_ahead;
    end
  end

  initial begin
    clk = 1'b0;
    forever begin
      #(0.508 * 1ns);
      clk = ~clk;
    end
  end

  // Every output, valid or not, in the middle of every cycle
  always @(negedge clk) begin
    if (started) begin
      compared++;
      if ({grade_valid, grade_index, grade_i, grade_q, grade_carrier, grade_exponent, grade_busy}
          !== {release_valid, release_index, release_i, release_q, release_carrier, release_exponent, release_busy}) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("MISMATCH cycle %0d: valid %b index %0d i %h q %h carrier %0d exponent %0d busy %b, release 1.3 %b %0d %h %h %0d %0d %b",
                   compared, grade_valid, grade_index, grade_i, grade_q, grade_carrier, grade_exponent, grade_busy,
                   release_valid, release_index, release_i, release_q, release_carrier, release_exponent, release_busy);
        end
      end
      if (release_valid) begin
        samples_out++;
        if (release_i == 9'h100 || release_i == 9'h0ff || release_q == 9'h100 || release_q == 9'h0ff) begin
          saturated++;
        end
      end
    end
  end

  // Inputs change on the falling edge
  task automatic idle(input int count);
    repeat (count) begin
      @(negedge clk);
      sample_valid = 1'b0;
      sample_index = 4'(rng.next());
      sample_data = 32'(rng.next());
      sample_carrier = 4'(rng.next());
      sample_exponent = 3'(rng.next());
      cfg_enabled_pulse = '0;
    end
  endtask

  // A block's samples fill most of the range that its exponent allows, and some overshoot it
  function automatic logic [15:0] sample(input int exponent);
    int limit;
    limit = (256 << exponent) + (rng.chance(10) ? (128 << exponent) : 0);
    return 16'(rng.range(-limit, limit - 1));
  endfunction

  // A reset abandons the rest of the block, as it does in the block reader that feeds the quantizer
  task automatic block(input int carrier, input int exponent);
    for (int n = 0; n < BLOCK; n++) begin
      @(negedge clk);
      if (rst) begin
        rst = 1'b0;
        sample_valid = 1'b0;
        return;
      end
      sample_valid = 1'b1;
      sample_index = 4'(n);
      sample_carrier = 4'(carrier);
      sample_exponent = 3'(exponent);
      sample_data = {sample(exponent), sample(exponent)};
      cfg_enabled_pulse = '0;
      if (rng.chance(1)) begin
        cfg_profile[8 * rng.below(CARRIERS) +: 8] = 8'(rng.next());
      end
      if (rng.chance(1)) begin
        cfg_enabled_pulse[rng.below(CARRIERS)] = 1'b1;
      end
      rst = rng.chance(1) && rng.chance(20);
    end
  endtask

  initial begin
    int carrier;
    int exponent [CARRIERS];
    int gap;
    seed = 1;
    blocks = 20000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("blocks=%d", blocks));
    rng = new(seed);
    started = 1'b0;
    compared = 0;
    samples_out = 0;
    saturated = 0;
    mismatches = 0;
    gaps = '{0, 0, 0, 0};
    forwarded = 0;
    bypassed = 0;
    rst = 1'b1;
    sample_valid = 1'b0;
    sample_index = '0;
    sample_data = '0;
    sample_carrier = '0;
    sample_exponent = '0;
    cfg_enabled_pulse = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      cfg_profile[8 * c +: 8] = 8'(rng.next());
      exponent[c] = rng.range(0, 7);
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    started = 1'b1;

    carrier = 0;
    for (int b = 0; b < blocks; b++) begin
      carrier = rng.chance(60) ? carrier : rng.below(rng.chance(80) ? 3 : CARRIERS);
      if (rng.chance(10)) begin
        exponent[carrier] = rng.range(0, 7);
      end
      block(carrier, exponent[carrier]);
      gap = rng.chance(50) ? 0 : rng.chance(70) ? rng.range(1, 3) : rng.range(4, 40);
      gaps[(gap > 3) ? 3 : (gap > 1) ? 2 : gap]++;
      if (gap > 0) begin
        idle(gap);
      end
    end
    idle(10);
    rst = 1'b0;

    $display("lockstep: %0d cycles compared, %0d samples out (%0d saturated), gaps of 0/1/2-3/more: %0d/%0d/%0d/%0d",
             compared, samples_out, saturated, gaps[0], gaps[1], gaps[2], gaps[3]);
    $display("lockstep: errors carried over from the block in stage 2 %0d times, from the write-back at the same edge %0d times",
             forwarded, bypassed);
    if (mismatches == 0 && samples_out > 0) begin
      $display("LOCKSTEP PASS seed %0d", seed);
    end else begin
      $display("LOCKSTEP FAIL seed %0d: %0d mismatches", seed, mismatches);
    end
    $finish;
  end

endmodule
