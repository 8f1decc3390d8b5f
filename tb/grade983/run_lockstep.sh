#!/bin/sh
# Lockstep runs of the grade 983 partition and quantizer against release 1.3 ([--broken] [SEED ...])
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${LOCKSTEP_BUILD:-$root/build/grade983/lockstep}
broken=0
if [ "$1" = "--broken" ]; then
  broken=1
  shift
  work=$work/broken
fi
seeds=${*:-1 2 3 4}
rm -rf "$work/release" "$work/grade"
mkdir -p "$work/release" "$work/grade"
cd "$root"

# Release 1.3 with prefixed names
names=$(sed -n -E 's/^(module|package) ([a-z0-9_]+).*/\2/p' rtl/*.sv)
pattern=$(echo $names | sed 's/ /|/g')
for file in rtl/*.sv; do
  sed -E "s/\\b($pattern)\\b/r13_\\1/g" "$file" > "$work/release/$(basename "$file")"
done

# The grade: released files with those of rtl/grade983/ in their place
grade_files=""
for file in rtl/*.sv; do
  if [ -f "rtl/grade983/$(basename "$file")" ]; then
    grade_files="$grade_files rtl/grade983/$(basename "$file")"
  else
    grade_files="$grade_files $file"
  fi
done
for file in rtl/grade983/*.sv; do
  [ -f "rtl/$(basename "$file")" ] || grade_files="$grade_files $file"
done

# With --broken the grade's rail forgets a carrier's stored errors between its blocks, and every
# run must then fail
if [ "$broken" = 1 ]; then
  sed 's/block_first \&\& (block_clear || !forward_ahead)/block_first \&\& block_clear/' \
    rtl/grade983/iqc_qz_rail.sv > "$work/grade/iqc_qz_rail.sv"
  cmp -s rtl/grade983/iqc_qz_rail.sv "$work/grade/iqc_qz_rail.sv" && { echo "FAIL lockstep: broken copy unchanged"; exit 1; }
  grade_files=$(echo $grade_files | sed "s#rtl/grade983/iqc_qz_rail.sv#$work/grade/iqc_qz_rail.sv#")
fi

packages="rtl/iqc_halfband_pkg.sv $work/release/iqc_halfband_pkg.sv tb/iqc_tb_pkg.sv"
sources=$(for file in $grade_files $work/release/*.sv; do
  case "$file" in *_pkg.sv) ;; *) echo "$file";; esac
done)

build() {
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module "$1" -Mdir "$work/$1" -o bench \
    sim/models/*.sv $packages $sources "tb/grade983/$1.sv" > "$work/$1.build.log" 2>&1 || {
      tail -20 "$work/$1.build.log"
      echo "FAIL lockstep: $1 did not build, see $work/$1.build.log"
      exit 1
    }
}

build iqc_lockstep_tb
build iqc_quantizer_lockstep_tb

# Runs: zero start state with every output compared in every cycle, and random start states
# (different in each copy) with data compared only where it is valid
passed=0
failed=0
run() {
  bench=$1
  name=$2
  shift 2
  "$work/$bench/bench" "$@" > "$work/$name.log" 2>&1 || true
  summary=$(grep -h '^lockstep:\|^LOCKSTEP\|^MISMATCH\|%Error' "$work/$name.log" | head -5 | tr '\n' ' ')
  if grep -q '^LOCKSTEP PASS' "$work/$name.log"; then
    matched=1
  else
    matched=0
  fi
  if [ "$matched" != "$broken" ]; then
    passed=$((passed + 1))
    [ "$broken" = 1 ] && echo "PASS $name, failed on the broken copy as it must: $summary" || echo "PASS $name: $summary"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $summary"
  fi
}

for seed in $seeds; do
  run iqc_quantizer_lockstep_tb "quantizer_seed$seed" +verilator+seed+"$seed" +verilator+rand+reset+0 +seed="$seed"
  run iqc_lockstep_tb "partition_seed$seed" +verilator+seed+"$seed" +verilator+rand+reset+0 +seed="$seed"
done
if [ "$broken" = 0 ]; then
  for seed in $seeds; do
    run iqc_lockstep_tb "partition_random_start_seed$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
      +seed="$seed" +loose
  done
fi

echo "lockstep: $passed passed, $failed failed"
test "$failed" -eq 0
