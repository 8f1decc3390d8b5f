// Core-side inputs of iqc_top_tb's dut at each rising core edge, for comparing bench revisions
module iqc_top_trace;

  string trace_file;
  int handle = 0;
  longint edges = 0;
  logic [306:0] sampled;
  logic [306:0] last_written = '1;

  initial begin
    if ($value$plusargs("trace=%s", trace_file)) begin
      handle = $fopen(trace_file, "w");
    end
  end

  // Only changes are written, each with the number of the edge that first sees it
  always @(posedge iqc_top_tb.dut.core_clk) begin
    edges = edges + 1;
    sampled = {iqc_top_tb.dut.core_rst_n, iqc_top_tb.dut.scan_en, iqc_top_tb.dut.st_tready,
               iqc_top_tb.dut.bi0_valid, iqc_top_tb.dut.bi0_first, iqc_top_tb.dut.bi0_carrier,
               iqc_top_tb.dut.bi0_data,
               iqc_top_tb.dut.bi1_valid, iqc_top_tb.dut.bi1_first, iqc_top_tb.dut.bi1_carrier,
               iqc_top_tb.dut.bi1_data,
               iqc_top_tb.dut.bi2_valid, iqc_top_tb.dut.bi2_first, iqc_top_tb.dut.bi2_carrier,
               iqc_top_tb.dut.bi2_data,
               iqc_top_tb.dut.bi3_valid, iqc_top_tb.dut.bi3_first, iqc_top_tb.dut.bi3_carrier,
               iqc_top_tb.dut.bi3_data,
               iqc_top_tb.dut.bi4_valid, iqc_top_tb.dut.bi4_first, iqc_top_tb.dut.bi4_carrier,
               iqc_top_tb.dut.bi4_data,
               iqc_top_tb.dut.bi5_valid, iqc_top_tb.dut.bi5_first, iqc_top_tb.dut.bi5_carrier,
               iqc_top_tb.dut.bi5_data,
               iqc_top_tb.dut.bi6_valid, iqc_top_tb.dut.bi6_first, iqc_top_tb.dut.bi6_carrier,
               iqc_top_tb.dut.bi6_data,
               iqc_top_tb.dut.bi7_valid, iqc_top_tb.dut.bi7_first, iqc_top_tb.dut.bi7_carrier,
               iqc_top_tb.dut.bi7_data};
    if (handle != 0 && sampled !== last_written) begin
      $fwrite(handle, "%0d %h\n", edges, sampled);
      last_written = sampled;
    end
  end

  final begin
    if (handle != 0) begin
      $fwrite(handle, "%0d end\n", edges);
      $fclose(handle);
    end
  end

endmodule
