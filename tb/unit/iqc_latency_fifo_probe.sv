// Burst FIFO occupancy of the latency bench's partition, in samples
module iqc_latency_fifo_probe;

  always @* begin
    iqc_latency_tb.fifo_probed = 1'b1;
    iqc_latency_tb.fifo_occupancy = int'((iqc_latency_tb.dut.u_front.u_fifo.write_pointer -
                                          {iqc_latency_tb.dut.u_front.u_fifo.read_pointer, 1'b0}) & 6'h3F);
  end

endmodule
