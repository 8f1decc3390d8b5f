#!/bin/sh
# Builds and runs the iqc_front unit testbench for each TAPS given (default 23 31), with three
# forms of the gate controller: registered with the 8-cycle hold (as in the partition),
# combinational with the hold, and both without a hold
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${FRONT_BUILD:-$root/build/front}
seed=${SEED:-1}
taps_list=${*:-23 31}
status=0

sources="$root/rtl/iqc_halfband_pkg.sv \
  $root/sim/models/fakeram_256x64.sv \
  $root/sim/models/ICGx2_ASAP7_75t_R.sv \
  $root/rtl/iqc_sram_256x64.sv \
  $root/rtl/iqc_input_stage.sv \
  $root/rtl/iqc_burst_fifo.sv \
  $root/rtl/iqc_history_ctrl.sv \
  $root/rtl/iqc_halfband.sv \
  $root/rtl/iqc_front.sv \
  $root/tb/unit/iqc_front_unit_tb.sv"

for taps in $taps_list; do
for gate in 1:8 0:8 1:0 0:0; do
  registered=${gate%:*}
  hold=${gate#*:}
  dir=$work/unit_taps${taps}_gate${registered}_hold$hold
  mkdir -p "$dir"
  verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module iqc_front_unit_tb -GTAPS="$taps" -GREGISTERED_GATE=$registered -GHOLD_CYCLES=$hold \
    -Mdir "$dir/obj" -o iqc_front_unit_tb $sources > "$dir/build.log" 2>&1 || {
      echo "FAIL TAPS $taps gate $gate: build, see $dir/build.log"
      status=1
      continue
    }
  "$dir/obj/iqc_front_unit_tb" +verilator+seed+"$seed" > "$dir/run.log" 2>&1 || true
  grep -E "^(TAPS|ERROR|PASS|FAIL)" "$dir/run.log" | sed "s/^/gate $gate: /" || true
  grep -q "^PASS" "$dir/run.log" || status=1
done
done

exit $status
