#!/usr/bin/env bash
# every check of the project, the layout at full size beside the verification; prints "N passed, N failed"
set -u
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"
threads=${THREADS:-4}
results="$out/results.txt"
: > "$results"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "pass $name $((SECONDS - start)) s" >> "$results"
  else
    echo "FAIL $name $((SECONDS - start)) s (log $out/$name.log)" >> "$results"
    return 1
  fi
}

# a sign-off run passes on its exit code, and only with a verdict line
verdict() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local code=$?
  grep -E "^SIGNOFF (PASS|PARTIAL|OPEN)" "$log" | tail -n 1
  [ $code -eq 0 ] && grep -qE "^SIGNOFF (PASS|PARTIAL|OPEN)" "$log"
}

# the checks of a level's layout, beside the next level's flow
layout_checks() {
  local level=$1
  step "$level-check-place" make check-"$level" STAGE=3_place THREADS="$threads"
  step "$level-check-final" make check-"$level" STAGE=6_final THREADS="$threads"
  step "$level-report" make report-"$level" STAGE=6_final THREADS="$threads"
  step "$level-unrouted" make unrouted-"$level" STAGE=6_final
  step "$level-gate" python3 scripts/flow_gate.py "$level"
  step "$level-vt-share" python3 scripts/vt_share.py "$level" 6_final
  step "$level-equiv" make equiv-"$level"
  step "$level-clock-slew" make clock-slew-"$level" THREADS="$threads"
  step "$level-clock-gating" make clock-gating-"$level"
  step "$level-scan-flush" make scan-flush-"$level"
  step "$level-scan-flush-bad" make scan-flush-bad-"$level"
  if [ "$level" = crd_slice ]; then
    step "$level-utilization" make utilization
    step clock-gating-bad make clock-gating-bad
    step slice-outline make slice-outline
    step slice-outline-bad make slice-outline-bad
  else
    step "$level-channel-width" make channel-width
  fi
  step "$level-place-def" make def-"$level" STAGE=3_place &&
    step "$level-early" verdict "$out/$level-early.signoff" signoff/"$level".toml \
      --early "build/$level/3_place.def" --out "$out/early_$level"
}

layout() {
  if ! step crd_slice-gds make gds-crd_slice THREADS="$threads"; then
    echo "FAIL crd_slice-checks not run, no layout" >> "$results"
    echo "FAIL crd_top-layout not run, no slice layout" >> "$results"
    return 1
  fi
  layout_checks crd_slice &
  if step slice-views make abstract THREADS="$threads" && step crd_top-gds make gds-crd_top THREADS="$threads"; then
    step bumps make bumps-check
    layout_checks crd_top &
    step flat-timing make flat-timing THREADS="$threads"
  else
    echo "FAIL crd_top-checks not run, no top layout" >> "$results"
  fi
  wait
}

verification() {
  step model python3 -m unittest discover -s model -p 'test_*.py'
  for level in crd_slice crd_top; do
    step "$level-xcheck" make xcheck-"$level"
    step "$level-xcheck-bad" make xcheck-bad-"$level"
  done
  for level in crd_slice crd_top; do
    step "$level-bench" verdict "$out/$level-bench.signoff" signoff/"$level".toml \
      --only lock,design,bench,coverage,mutants --out "$out/bench_$level" &
  done
  wait
}

layout &
verification &
wait

# the reference read in flat timing and in the bench's latency run, once both are there
if grep -q "^pass flat-timing" "$results" && grep -q "^pass crd_top-bench" "$results"; then
  step ref-latency make ref-latency REF_LATENCY_BENCH="$out/bench_crd_top/bench/run.test=latency,case=top_latency.log"
else
  echo "FAIL ref-latency not run, no flat timing or no top bench" >> "$results"
fi

cat "$results"
passed=$(grep -c '^pass' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
