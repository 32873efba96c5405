#!/bin/bash
# Low-power gate cases: each patch forces one gate's enable on in a copy of the RTL, and the workload run of
# the locked testbench must then stop on that gate's assertion. The unpatched copy must pass first.
# usage: lp_gate_cases.sh DESIGN_JSON OUT_DIR SEQ_MODEL PATCH...
set -u
design=$1
out=$2
seq_model=$3
shift 3
mkdir -p "$out"

files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(["+define+" + x for x in d.get("defines") or []] + d["files"] + ["rtl/macros/fakeregfile_128x64.sv", "rtl/macros/fakeregfile_32x46.sv"] + d["bench"]["files"]))' "$design") || exit 1
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") || exit 1

# $1 case name, $2 patch or empty; leaves the log in $out/NAME.log and returns the simulator's exit code
run_case() {
  copy="$out/$1/source"
  rm -rf "$out/$1" && mkdir -p "$copy"
  cp -r rtl "$copy/"
  if [ -n "$2" ]; then
    patch -s -p1 -d "$copy" -i "$(realpath "$2")" || { echo "lp gates: $2 does not apply"; return 99; }
  fi
  # The testbench and its data stay in place; only the RTL comes from the copy.
  for file in $files; do
    case $file in rtl/*) echo "$copy/$file" ;; *) echo "$file" ;; esac
  done > "$out/$1/files.f"
  timeout 300 poppy sim -v "$seq_model" -f "$out/$1/files.f" --top lodm_tb --seed 1 +test=workload \
    +period_ns=$period > "$out/$1.log" 2>&1
}

run_case unpatched ""
status=$?
if [ $status -ne 0 ] || grep -q "low-power gate" "$out/unpatched.log" || ! tail -1 "$out/unpatched.log" | grep -q "^BENCH PASS"; then
  echo "lp gates: the unpatched workload run did not pass (exit $status, see $out/unpatched.log)"
  exit 1
fi
echo "lp gates: unpatched workload run passes with no gate assertion"

# $1 patch; prints the case's verdict line and returns 1 if it was not caught
judge_case() {
  local patch=$1 name expect status
  name=$(basename "$patch" .patch)
  expect=$(sed -n 's/^# expect: //p' "$patch" | head -1)
  if [ -z "$expect" ]; then
    echo "lp gates: $patch has no expect line"
    return 1
  fi
  run_case "$name" "$patch"
  status=$?
  if [ $status -eq 99 ]; then
    return 1
  elif [ $status -ne 0 ] && grep -q "ERROR: .*$expect" "$out/$name.log"; then
    echo "lp gates: $name fails as expected: $(grep -m1 "ERROR: .*$expect" "$out/$name.log")"
  else
    echo "lp gates: $name was not caught (exit $status, see $out/$name.log)"
    return 1
  fi
}

# The cases run LP_GATE_JOBS at a time; their verdicts are printed in the cases' order.
jobs=${LP_GATE_JOBS:-1}
index=0
for patch in "$@"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  ( judge_case "$patch" > "$out/verdict.$index" 2>&1; echo $? > "$out/status.$index" ) &
  index=$((index + 1))
done
wait

failed=0
for ((i = 0; i < index; i++)); do
  cat "$out/verdict.$i"
  [ "$(cat "$out/status.$i" 2>/dev/null)" = 0 ] || failed=$((failed + 1))
done
rm -f "$out"/verdict.* "$out"/status.*

echo "lp gates: $# cases, $failed not caught"
[ $# -gt 0 ] && [ $failed -eq 0 ]
