#!/bin/bash
# Runs each run of one extra testbench of a sign-off configuration in the simulator, JOBS at a time. A run
# passes when the simulator exits 0 and its last line is BENCH PASS with no BENCH FAIL before it.
# usage: extra_bench.sh DESIGN_JSON CONFIG_TOML BENCH_TOP OUT_DIR SEQ_MODEL JOBS
set -u
design=$1
config=$2
bench_top=$3
out=$4
seq_model=$5
jobs=$6
mkdir -p "$out"

python3 - "$design" "$config" "$bench_top" "$out" <<'PYTHON' || exit 1
import json, sys, tomllib
design, config, top, out = sys.argv[1:]
d = json.load(open(design))
c = tomllib.load(open(config, 'rb'))
benches = [b for b in c.get('extra_bench', []) if b['top'] == top]
if len(benches) != 1:
    sys.exit(f'extra bench: {config} has {len(benches)} extra benches with top {top}')
bench = benches[0]
files = ['+define+' + x for x in d.get('defines') or []] + d['files'] + \
    ['rtl/macros/fakeregfile_128x64.sv', 'rtl/macros/fakeregfile_32x46.sv'] + bench['files']
open(f'{out}/files.f', 'w').write('\n'.join(files) + '\n')
open(f'{out}/runs.txt', 'w').write('\n'.join(bench['plusargs']) + '\n')
PYTHON

period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") || exit 1

# $1 run index, $2 plusargs; prints the run's verdict and returns 1 if it failed
run_one() {
  local index=$1 plusargs=$2 log status
  log="$out/run$index.log"
  # shellcheck disable=SC2086
  timeout 600 poppy sim -v "$seq_model" -f "$out/files.f" --top "$bench_top" --seed 1 $plusargs \
    +period_ns=$period > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && ! grep -q "BENCH FAIL" "$log" && tail -1 "$log" | grep -q "^BENCH PASS"; then
    echo "extra bench: ok     $plusargs"
  else
    echo "extra bench: failed $plusargs (exit $status, see $log)"
    grep -m3 "BENCH FAIL\|ERROR\|Error" "$log"
    return 1
  fi
}

index=0
while IFS= read -r plusargs; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  ( run_one "$index" "$plusargs" > "$out/verdict.$index" 2>&1; echo $? > "$out/status.$index" ) &
  index=$((index + 1))
done < "$out/runs.txt"
wait

failed=0
for ((i = 0; i < index; i++)); do
  cat "$out/verdict.$i"
  [ "$(cat "$out/status.$i" 2>/dev/null)" = 0 ] || failed=$((failed + 1))
done
rm -f "$out"/verdict.* "$out"/status.*
echo "extra bench: $bench_top, $index runs, $failed failed"
[ $index -gt 0 ] && [ $failed -eq 0 ]
