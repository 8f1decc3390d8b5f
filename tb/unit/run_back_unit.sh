#!/bin/sh
# Build and run the iqc_back unit testbench, one run per seed given (default 1)
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/back/unit}
mkdir -p "$work"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module iqc_back_unit_tb -Mdir "$work/obj" -o iqc_back_unit_tb \
  "$root/tb/unit/iqc_back_unit_tb.sv" \
  "$root/rtl/iqc_back.sv" "$root/rtl/iqc_block_writer.sv" "$root/rtl/iqc_quantizer.sv" \
  "$root/rtl/iqc_qz_rail.sv" "$root/rtl/iqc_packer.sv" "$root/rtl/iqc_out_queue.sv" \
  "$root/rtl/iqc_sram_256x64.sv" "$root/rtl/iqc_rf_128x64.sv" \
  "$root"/sim/models/*.sv > "$work/build.log"
status=0
for seed in ${*:-1}; do
  echo "seed $seed"
  "$work/obj/iqc_back_unit_tb" +verilator+seed+"$seed" | tee "$work/run_$seed.log"
  grep -q '^PASS' "$work/run_$seed.log" || status=1
done
exit $status
