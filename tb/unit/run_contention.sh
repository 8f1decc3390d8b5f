#!/bin/sh
# Runs the contention bench of iqc_branch for each seed given (default 0 1 2) on the RTL of each
# design in CONTENTION_DESIGNS (default both partitions), at each design's core period
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
designs=${CONTENTION_DESIGNS:-designs/iqc_branch.json designs/iqc_branch_983.json}
seeds=${*:-0 1 2}
status=0

# The simulator command comes from make contention or make unit
if [ -z "${CONTENTION_SIM_RUN:-}" ]; then
  echo "FAIL contention: CONTENTION_SIM_RUN, the simulator command, not set (run make contention)"
  exit 1
fi

cd "$root"
python3 model/make_contention_case.py --check || status=1

for design in $designs; do
  name=$(basename "$design" .json)
  work=${CONTENTION_BUILD:-$root/build/contention}/$name
  mkdir -p "$work"
  settings=$(python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print(design["clocks"][0]["period_ns"], " ".join(design["files"]))' "$design") || {
    echo "FAIL contention: no RTL list or period from $design"
    status=1
    continue
  }
  period=${settings%% *}
  files=${settings#* }

  for seed in $seeds; do
    log=$work/seed$seed.log
    start=$(date +%s)
    # shellcheck disable=SC2086
    eval "$CONTENTION_SIM_RUN" sim/models/*.sv $files tb/unit/iqc_contention_tb.sv \
      +cases=tests/cases +seed="$seed" +period_ns="$period" > "$log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    grep -E '^seed ' "$log"
    if [ "$code" -ne 0 ]; then
      echo "FAIL contention seed $seed: the simulator exited $code, see $log ($design)"
      status=1
    elif grep -q 'BENCH FAIL' "$log" || [ "$(grep -v '^\s*$' "$log" | grep -c 'BENCH PASS')" -ne 1 ] \
        || ! grep -q "^PASS contention seed $seed\$" "$log"; then
      grep -m 3 -E '^(ERROR|FAIL)' "$log" || echo "FAIL contention seed $seed: no PASS line, see $log"
      echo "FAIL contention seed $seed ($design)"
      status=1
    else
      echo "PASS contention seed $seed in $seconds s ($design)"
    fi
  done
done

exit $status
