#!/bin/sh
# Runs the latency bench of iqc_branch around short malformed bursts for each TAPS given (default 31 27 23 19),
# on the RTL of LATENCY_DESIGN (default designs/iqc_branch.json)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
design=${LATENCY_DESIGN:-designs/iqc_branch.json}
work=${LATENCY_BUILD:-$root/build/latency/$(basename "$design" .json)}
taps_list=${*:-31 27 23 19}
status=0

# The simulator commands come from make latency-malformed: SIM_RUN at the partition's own length,
# SIM_RUN_TAPS at the length in TAPS
if [ -z "${SIM_RUN:-}" ] || [ -z "${SIM_RUN_TAPS:-}" ]; then
  echo "FAIL latency: SIM_RUN or SIM_RUN_TAPS, the simulator commands, not set (run make latency-malformed)"
  exit 1
fi

cd "$root"
mkdir -p "$work"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || {
  echo "FAIL latency: no RTL list from $design"
  exit 1
}

# The committed vectors are the default TAPS, and must match their generator
python3 model/make_latency_case.py --check || status=1
default_taps=$(python3 -c 'import sys; sys.path.insert(0, "model"); import iqc_model; print(iqc_model.TAPS)')

for TAPS in $taps_list; do
  export TAPS
  log=$work/taps$TAPS.log
  cases=tests/cases
  if [ "$TAPS" != "$default_taps" ]; then
    cases=$work/cases_taps$TAPS
    python3 model/make_latency_case.py --taps "$TAPS" --out "$cases" > /dev/null || {
      echo "FAIL TAPS $TAPS: the generator stopped"
      status=1
      continue
    }
  fi

  run=$SIM_RUN
  if [ "$TAPS" != "$default_taps" ]; then
    run=$SIM_RUN_TAPS
  fi
  start=$(date +%s)
  # shellcheck disable=SC2086
  eval "$run" sim/models/*.sv $files tb/unit/iqc_latency_tb.sv tb/unit/iqc_latency_fifo_probe.sv +cases="$cases" > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))

  grep -E '^(LATENCY|m latency|FIFO)' "$log"
  lines=$(grep -cE '^(LATENCY|FIFO) TAPS '"$TAPS"' ' "$log")
  if [ "$code" -ne 0 ]; then
    echo "FAIL TAPS $TAPS: the simulator exited $code, see $log"
    status=1
  elif [ "$lines" -ne 26 ] || grep -q '^FAIL' "$log" || ! grep -q "^PASS latency TAPS $TAPS\$" "$log"; then
    grep -m 1 -E '^FAIL' "$log" | sed "s#\$# ($design)#" || echo "FAIL TAPS $TAPS: no PASS line or $lines of 26 report lines, see $log"
    status=1
  else
    echo "PASS latency TAPS $TAPS in $seconds s ($design)"
  fi
done

exit $status
