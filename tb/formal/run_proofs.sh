#!/bin/sh
# Runs the proofs of this folder, each in its own work folder
set -e

here=$(cd "$(dirname "$0")" && pwd)
work=${PROOF_BUILD:-$here/../../build/formal}
mkdir -p "$work"
cd "$here"

# Carry-over proof without the spacing rule of the decimated stream, which must fail
if [ "${1:-}" = "--broken" ]; then
  name=quantizer_carry_over_no_spacing
  sby -f -d "$work/$name" quantizer_carry_over.sby no_spacing > "$work/$name.log" 2>&1 || true
  if [ "$(cut -d' ' -f1 "$work/$name/status" 2>/dev/null)" = "FAIL" ] && [ -f "$work/$name/engine_0/trace.vcd" ]; then
    echo "PASS $name: the proof fails without the rule, trace in $work/$name/engine_0/trace.vcd"
    exit 0
  fi
  echo "FAIL $name: the proof did not fail with a counterexample, see $work/$name.log"
  exit 1
fi

status=0
for job in *.sby; do
  name=${job%.sby}
  if sby -f -d "$work/$name" "$job" > "$work/$name.log" 2>&1; then
    echo "PASS $name"
  else
    echo "FAIL $name: see $work/$name.log"
    status=1
  fi
done
exit $status
