#!/bin/sh
# Build and run the control unit testbench. Extra arguments go to the simulation.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${CONTROL_UNIT_BUILD:-$root/build/control/unit}
seed=${SEED:-1}
mkdir -p "$out"

verilator --binary --timing -Wall -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
  --timescale 1ps/1ps --x-assign unique --x-initial unique \
  --top-module iqc_control_unit_tb --Mdir "$out/obj" -j 2 \
  "$root/sim/models/ICGx2_ASAP7_75t_R.sv" \
  "$root/rtl/iqc_sync.sv" \
  "$root/rtl/iqc_reset_sync.sv" \
  "$root/rtl/iqc_clock_gate.sv" \
  "$root/rtl/iqc_ring_node.sv" \
  "$root/rtl/iqc_cfg_receiver.sv" \
  "$root/rtl/iqc_status_sender.sv" \
  "$root/rtl/iqc_gate_ctrl.sv" \
  "$root/rtl/iqc_branch.sv" \
  "$root/tb/unit/iqc_control_unit_tb.sv" \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/obj/Viqc_control_unit_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 "$@" \
  | tee "$out/run_$seed.log"
grep -q '^PASS control unit' "$out/run_$seed.log"
