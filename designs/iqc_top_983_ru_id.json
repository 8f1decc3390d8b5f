{
 "top": "iqc_top",
 "files": [
  "rtl/iqc_halfband_pkg.sv",
  "rtl/iqc_arbiter.sv",
  "rtl/iqc_back.sv",
  "rtl/iqc_block_writer.sv",
  "rtl/iqc_branch.sv",
  "rtl/iqc_burst_fifo.sv",
  "rtl/iqc_cfg_receiver.sv",
  "rtl/iqc_clock_gate.sv",
  "rtl/grade983/iqc_framer.sv",
  "rtl/iqc_front.sv",
  "rtl/iqc_gate_ctrl.sv",
  "rtl/grade983/iqc_halfband.sv",
  "rtl/iqc_history_ctrl.sv",
  "rtl/iqc_input_stage.sv",
  "rtl/iqc_out_queue.sv",
  "rtl/iqc_packer.sv",
  "rtl/grade983/iqc_quantizer.sv",
  "rtl/grade983/iqc_qz_rail.sv",
  "rtl/iqc_reset_sync.sv",
  "rtl/iqc_rf_128x64.sv",
  "rtl/iqc_ring_node.sv",
  "rtl/iqc_seq_table.sv",
  "rtl/iqc_sram_256x64.sv",
  "rtl/grade983/iqc_stage_fifo.sv",
  "rtl/iqc_status_sender.sv",
  "rtl/grade983/iqc_stream_slice.sv",
  "rtl/iqc_sync.sv",
  "rtl/grade983/iqc_top.sv",
  "rtl/grade983/iqc_top_ring_node.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.016,
   "target_ns": 1.016
  },
  {
   "port": "ring_clk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "spec": "doc/specification.rst",
 "model": "build/iqc_top_ru_id/src/model/iqc_model.py",
 "macros": [
  "iqc_branch",
  "fakeram_256x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "bench": {
  "top": "iqc_top_tb",
  "files": [
   "build/iqc_top_ru_id/src/tb/iqc_tb_pkg.sv",
   "build/iqc_top_ru_id/src/tb/iqc_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/iqc_top_ru_id/src/tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3",
   "+test=resets +seed=1",
   "+test=resets +seed=2",
   "+test=transfer",
   "+test=malformed",
   "+test=ring",
   "+test=gate",
   "+test=drops"
  ]
 },
 "flow": {
  "config": "flow/iqc_top_983.tcl",
  "sdc": [
   "constraints/iqc_top_983.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_stream_gbps",
  "claimed": null
 }
}
