#!/bin/bash
# runs the landing checks, logs under build/ci, and ends with a count line
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "pass  $name  $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "FAIL  $name  $((SECONDS - start)) s (log: $logs/$name.log)"
    tail -20 "$logs/$name.log"
    failed=$((failed + 1))
  fi
}

verdict() {
  grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)" "$1"
}

signoff_step() {
  local log=$logs/$1.signoff
  shift
  signoff run "$@" >"$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && verdict "$log"
}

# function checks of both levels, and the flow of the partition, side by side
make macro-views >"$logs/macro_views.log" 2>&1 || { echo "FAIL  macro_views"; exit 1; }

(
  step lock signoff lock
  step model make model-check
  step top_bench signoff_step top_bench signoff/efate_corr.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_top
  step slice_bench signoff_step slice_bench signoff/corr_slice.toml --only lock,design,bench -j 2 --out build/signoff/ci_slice
  step irq_sources make irq-sources irq-rules
  step irq_bench signoff_step irq_bench signoff/efate_corr_irq.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff/ci_irq
  echo "$passed $failed" >"$logs/function.count"
) &
function_job=$!

(
  step slice_flow make corr_slice-synth corr_slice-floorplan corr_slice-global-place
  step slice_checks make corr_slice-check CORR_SLICE_PLACED=build/corr_slice/results/asap7/corr_slice/base/3_3_place_gp.odb CORR_SLICE_GLOBAL=1
  step slice_check_cases make corr_slice-check-cases CORR_SLICE_PLACED=build/corr_slice/results/asap7/corr_slice/base/3_3_place_gp.odb CORR_SLICE_GLOBAL=1
  step slice_early signoff_step slice_early signoff/corr_slice.toml --early build/corr_slice/results/asap7/corr_slice/base/3_3_place_gp.odb
  step slice_views make corr_slice-views CORR_SLICE_VIEW_SOURCE=build/corr_slice/results/asap7/corr_slice/base/3_3_place_gp.odb
  step top_synth make efate_corr-synth
  step top_early signoff_step top_early signoff/efate_corr.toml --early build/efate_corr/results/asap7/efate_corr/base/1_2_yosys.v
  echo "$passed $failed" >"$logs/flow.count"
) &
flow_job=$!

wait $function_job
wait $flow_job

total_passed=0
total_failed=0
for part in function flow; do
  if [ -f "$logs/$part.count" ]; then
    read -r p f <"$logs/$part.count"
  else
    p=0
    f=1
  fi
  total_passed=$((total_passed + p))
  total_failed=$((total_failed + f))
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
