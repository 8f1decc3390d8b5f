#!/bin/sh
# Unit testbench of the top with behavioural partitions
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${BUILD_DIR:-$root/build/top}/unit
seed=${SEED:-1}
mkdir -p "$work"
verilator --binary --timing -j 2 --x-assign unique --x-initial unique --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style \
  --top-module iqc_top_unit_tb -Mdir "$work/obj" \
  "$root/tb/unit/iqc_top_unit_tb.sv" \
  "$rtl/iqc_reset_sync.sv" \
  "$rtl/iqc_clock_gate.sv" \
  "$root/sim/models/ICGx2_ASAP7_75t_R.sv" \
  "$rtl/iqc_seq_table.sv" \
  "$rtl/iqc_stage_fifo.sv" \
  "$rtl/iqc_arbiter.sv" \
  "$rtl/iqc_framer.sv" \
  "$rtl/iqc_stream_slice.sv" \
  "$rtl/iqc_top_ring_node.sv" \
  "$rtl/iqc_top.sv" > "$work/build.log"
"$work/obj/Viqc_top_unit_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$work/run.log"
grep -q '^PASS' "$work/run.log"
