{
 "top": "iqc_top",
 "files": [
  "build/iqc_top_ru_id/src/rtl/iqc_halfband_pkg.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_arbiter.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_back.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_block_writer.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_branch.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_burst_fifo.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_cfg_receiver.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_clock_gate.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_framer.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_front.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_gate_ctrl.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_halfband.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_history_ctrl.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_input_stage.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_out_queue.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_packer.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_quantizer.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_qz_rail.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_reset_sync.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_rf_128x64.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_ring_node.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_seq_table.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_sram_256x64.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_stage_fifo.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_status_sender.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_stream_slice.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_sync.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_top.sv",
  "build/iqc_top_ru_id/src/rtl/iqc_top_ring_node.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.25,
   "target_ns": 1.25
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
  "config": "flow/ru_id_eco.tcl",
  "sdc": [
   "eco/ru_id/iqc_top_ru_id.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_stream_gbps",
  "claimed": null
 }
}
