{
 "top": "iqc_branch",
 "files": [
  "rtl/iqc_halfband_pkg.sv",
  "rtl/iqc_back.sv",
  "rtl/iqc_block_writer.sv",
  "rtl/iqc_branch.sv",
  "rtl/iqc_burst_fifo.sv",
  "rtl/iqc_cfg_receiver.sv",
  "rtl/iqc_clock_gate.sv",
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
  "rtl/iqc_sram_256x64.sv",
  "rtl/iqc_status_sender.sv",
  "rtl/iqc_sync.sv"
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
 "model": "model/iqc_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "bench": {
  "top": "iqc_branch_tb",
  "files": [
   "tb/iqc_tb_pkg.sv",
   "tb/iqc_branch_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=malformed",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=resets +seed=1",
   "+test=resets +seed=2",
   "+test=transfer",
   "+test=ring",
   "+test=gate",
   "+test=drops",
   "+test=idle"
  ]
 },
 "flow": {
  "config": "flow/iqc_branch_983.tcl",
  "sdc": [
   "constraints/iqc_branch_983.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_branch_msps",
  "claimed": null
 }
}
