// Four-state check that no control output of iqc_top is unknown after reset
module iqc_xcheck_tb;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic st_tvalid;
  logic [127:0] st_tdata;
  logic [15:0] st_tkeep;
  logic st_tlast;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [13:0] scan_out;
  int failures;

  // Every input is held at a known value, so an unknown output comes from inside
  iqc_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .bi0_valid      (1'b0),
    .bi0_first      (1'b0),
    .bi0_carrier    (4'd0),
    .bi0_data       (32'd0),
    .bi1_valid      (1'b0),
    .bi1_first      (1'b0),
    .bi1_carrier    (4'd0),
    .bi1_data       (32'd0),
    .bi2_valid      (1'b0),
    .bi2_first      (1'b0),
    .bi2_carrier    (4'd0),
    .bi2_data       (32'd0),
    .bi3_valid      (1'b0),
    .bi3_first      (1'b0),
    .bi3_carrier    (4'd0),
    .bi3_data       (32'd0),
    .bi4_valid      (1'b0),
    .bi4_first      (1'b0),
    .bi4_carrier    (4'd0),
    .bi4_data       (32'd0),
    .bi5_valid      (1'b0),
    .bi5_first      (1'b0),
    .bi5_carrier    (4'd0),
    .bi5_data       (32'd0),
    .bi6_valid      (1'b0),
    .bi6_first      (1'b0),
    .bi6_carrier    (4'd0),
    .bi6_data       (32'd0),
    .bi7_valid      (1'b0),
    .bi7_first      (1'b0),
    .bi7_carrier    (4'd0),
    .bi7_data       (32'd0),
    .st_tvalid      (st_tvalid),
    .st_tready      (1'b1),
    .st_tdata       (st_tdata),
    .st_tkeep       (st_tkeep),
    .st_tlast       (st_tlast),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (14'd0),
    .scan_out       (scan_out)
  );

  initial begin
    core_clk = 1'b0;
    forever begin
      #(0.625ns);
      core_clk = ~core_clk;
    end
  end

  // Ring clock with an odd phase against the core clock
  initial begin
    ring_clk = 1'b0;
    #(3.3ns);
    forever begin
      #(5ns);
      ring_clk = ~ring_clk;
    end
  end

  // Both resets at the minimum length, then the outputs on every core edge for 2 us
  initial begin
    failures = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(41ns);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(30ns);
    repeat (1600) begin
      @(posedge core_clk);
      if ($isunknown({st_tvalid, st_tlast, st_tkeep, ring_out_valid})) begin
        failures++;
        if (failures <= 5) begin
          $error("unknown control output after reset: st_tvalid %b st_tlast %b st_tkeep %b ring_out_valid %b",
                 st_tvalid, st_tlast, st_tkeep, ring_out_valid);
        end
      end
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
