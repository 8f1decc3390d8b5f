rtl/iqc_halfband_pkg.sv
rtl/iqc_arbiter.sv
rtl/iqc_back.sv
rtl/iqc_block_writer.sv
rtl/iqc_branch.sv
rtl/iqc_burst_fifo.sv
rtl/iqc_cfg_receiver.sv
rtl/iqc_clock_gate.sv
rtl/iqc_framer.sv
rtl/iqc_front.sv
rtl/iqc_gate_ctrl.sv
rtl/iqc_halfband.sv
rtl/iqc_history_ctrl.sv
rtl/iqc_input_stage.sv
rtl/iqc_out_queue.sv
rtl/iqc_packer.sv
rtl/iqc_quantizer.sv
rtl/iqc_qz_rail.sv
rtl/iqc_reset_sync.sv
rtl/iqc_rf_128x64.sv
rtl/iqc_ring_node.sv
rtl/iqc_seq_table.sv
rtl/iqc_sram_256x64.sv
rtl/iqc_stage_fifo.sv
rtl/iqc_status_sender.sv
rtl/iqc_stream_slice.sv
rtl/iqc_sync.sv
rtl/iqc_top.sv
rtl/iqc_top_ring_node.sv
sim/models/ICGx2_ASAP7_75t_R.sv
sim/models/fakeram_256x64.sv
sim/models/fakeregfile_128x64.sv
tb/iqc_xcheck_tb.sv
