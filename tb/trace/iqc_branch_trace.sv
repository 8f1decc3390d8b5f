// Core-side inputs of iqc_branch_tb's dut at each rising core edge, for comparing bench revisions
module iqc_branch_trace;

  string trace_file;
  int handle = 0;
  longint edges = 0;
  logic [40:0] sampled;
  logic [40:0] last_written = '1;

  initial begin
    if ($value$plusargs("trace=%s", trace_file)) begin
      handle = $fopen(trace_file, "w");
    end
  end

  // Only changes are written, each with the number of the edge that first sees it
  always @(posedge iqc_branch_tb.dut.core_clk) begin
    edges = edges + 1;
    sampled = {iqc_branch_tb.dut.core_rst_n, iqc_branch_tb.dut.scan_en, iqc_branch_tb.dut.bo_ready,
               iqc_branch_tb.dut.bi_valid, iqc_branch_tb.dut.bi_first, iqc_branch_tb.dut.bi_carrier,
               iqc_branch_tb.dut.bi_data};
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
