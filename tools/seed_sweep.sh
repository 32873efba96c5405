#!/bin/bash
# Runs the design testbench's runs that hold the named steps at seeds 1 to SEEDS in the simulator, JOBS at a time,
# with each run's plusargs from the design file and its +seed replaced, and judges every step of every run on
# its own. A step begins at its line 'NOTE ... ns: step NAME' and runs to the next such line. It passes when it
# was reached, has no ERROR line and the run did not stop inside it; a failed step is shown with its first ERROR
# line. A run passes when the simulator exits 0 with BENCH PASS last and no ERROR line anywhere.
# usage: seed_sweep.sh DESIGN_JSON SEQ_MODEL OUT_DIR SEEDS JOBS RUN:STEP...
set -u
design=$1
seq_model=$2
out=$3
seeds=$4
jobs=$5
shift 5
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.log.status

python3 - "$design" "$out" "$@" <<'PYTHON' || exit 1
import json, sys
design, out, cases = sys.argv[1], sys.argv[2], sys.argv[3:]
d = json.load(open(design))
bench = d['bench']
files = ['+define+' + x for x in d.get('defines') or []] + d['files'] + \
    ['rtl/macros/fakeregfile_128x64.sv', 'rtl/macros/fakeregfile_32x46.sv'] + bench['files']
open(f'{out}/files.f', 'w').write('\n'.join(files) + '\n')
open(f'{out}/top.txt', 'w').write(bench['top'] + '\n')
if not cases or any(c.count(':') != 1 for c in cases):
    sys.exit('seed sweep: name the steps as RUN:STEP')
lines = []
for run in dict.fromkeys(c.split(':')[0] for c in cases):
    found = [p.split() for p in bench['plusargs'] if f'+test={run}' in p.split()]
    if len(found) != 1:
        sys.exit(f'seed sweep: {design} has {len(found)} bench runs +test={run}')
    lines.append(run + ' ' + ' '.join(a for a in found[0] if not a.startswith('+seed=')))
open(f'{out}/runs.txt', 'w').write('\n'.join(lines) + '\n')
PYTHON

top=$(cat "$out/top.txt")

# $1 run name, $2 seed, $3 plusargs without the seed; the exit code goes beside the log
run_one() {
  local name=$1 seed=$2 plusargs=$3 log
  log="$out/$name.seed$seed.log"
  # shellcheck disable=SC2086
  timeout 1800 poppy sim --threads 1 -v "$seq_model" -f "$out/files.f" --top "$top" --seed 1 $plusargs \
    +seed=$seed > "$log" 2>&1
  echo $? > "$log.status"
}

while read -r name plusargs; do
  for ((seed = 1; seed <= seeds; seed++)); do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_one "$name" "$seed" "$plusargs" &
  done
done < "$out/runs.txt"
wait

python3 - "$out" "$seeds" "$@" <<'PYTHON'
import os, re, sys
out, seeds, cases = sys.argv[1], int(sys.argv[2]), sys.argv[3:]
marker = re.compile(r'^NOTE [0-9.]+ ns: step (\S+)$')
runs = list(dict.fromkeys(c.split(':')[0] for c in cases))

# errors of each step of each run, under None before the first step
result = {}
for run in runs:
    for seed in range(1, seeds + 1):
        log = f'{out}/{run}.seed{seed}.log'
        status = open(log + '.status').read().strip() if os.path.exists(log + '.status') else 'none'
        lines = open(log, errors='replace').read().splitlines() if os.path.exists(log) else []
        ended = status == '0' and bool(lines) and lines[-1].startswith('BENCH PASS') and \
            not any(line.startswith('BENCH FAIL') for line in lines)
        finished = any(line.startswith('BENCH PASS') or re.match(r'BENCH FAIL: \d+ errors', line) for line in lines)
        sections = {None: []}
        step = None
        last = None
        for line in lines:
            found = marker.match(line)
            if found:
                step = found.group(1)
                last = step
                sections.setdefault(step, [])
            elif line.startswith('ERROR'):
                sections[step].append(line)
        result[run, seed] = (log, status, ended, finished, last, sections)

failures = {}
for case in cases:
    run, step = case.split(':')
    failures[case] = 0
    for seed in range(1, seeds + 1):
        log, status, ended, finished, last, sections = result[run, seed]
        if sections.get(step):
            verdict = 'FAIL ' + sections[step][0]
        elif step not in sections:
            verdict = f'FAIL step not reached (exit {status}, see {log})'
        elif not finished and step == last:
            verdict = f'FAIL run stopped in this step (exit {status}, see {log})'
        else:
            verdict = 'pass'
        print(f'seed sweep: {step} ({run}) seed {seed} {verdict}')
        failures[case] += verdict != 'pass'

failed_runs = 0
for run in runs:
    named = {c.split(':')[1] for c in cases if c.split(':')[0] == run}
    for seed in range(1, seeds + 1):
        log, status, ended, finished, last, sections = result[run, seed]
        outside = [e for step, errors in sections.items() if step not in named for e in errors]
        if outside:
            print(f'seed sweep: {run} seed {seed} FAIL outside the named steps {outside[0]}')
        elif not ended and not any(sections.values()):
            print(f'seed sweep: {run} seed {seed} FAIL with no ERROR line (exit {status}, see {log})')
        failed_runs += not ended or any(sections.values())

for case in cases:
    print(f'seed sweep: {case.split(":")[1]} failed at {failures[case]} of {seeds} seeds')
print(f'seed sweep: {len(runs) * seeds} runs, {failed_runs} failed')
sys.exit(1 if failed_runs else 0)
PYTHON
