#!/bin/bash
# the project's own checks on the final databases and sign-off runs, each
# also run once on its bad input; a miss listed in scripts/signoff/pending
# under efate_corr:own:NAME is open, any other is a failure (signoff/pending
# holds only the sign-off command's own checks)
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: scripts/signoff_checks.sh [-j N] [--heavy N] [--group NAME]... [--out DIR] [PATTERN]...
       scripts/signoff_checks.sh --summary DIR [--group NAME]... [PATTERN]...

  -j N          checks run at once (default 6)
  --heavy N     of them, checks that simulate the top, time it flat or load it
                in openroad (default 3)
  --group NAME  only the checks of a group: closure-layout, closure, kit,
                irq-layout or irq (a layout group reads final databases only)
  --out DIR     logs and work folders (default build/checks)
  --summary DIR print the results that earlier runs left in DIR, run nothing
  PATTERN       only the checks whose names match one of the patterns
EOF
}

jobs=6
heavy_limit=3
out=build/checks
summary=""
groups=()
patterns=()
while [ $# -gt 0 ]; do
  case $1 in
    -j) jobs=$2; shift 2 ;;
    -j*) jobs=${1#-j}; shift ;;
    --heavy) heavy_limit=$2; shift 2 ;;
    --group) groups+=("$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    --summary) summary=$2; shift 2 ;;
    -h | --help) usage; exit 0 ;;
    -*) usage >&2; exit 2 ;;
    *) patterns+=("$1"); shift ;;
  esac
done
if ! [[ $jobs =~ ^[1-9][0-9]*$ && $heavy_limit =~ ^[1-9][0-9]*$ ]]; then
  usage >&2
  exit 2
fi
for name in "${groups[@]}"; do
  if [[ ! $name =~ ^(closure-layout|closure|kit|irq-layout|irq)$ ]]; then
    echo "no group $name" >&2
    exit 2
  fi
done

# checks are listed first and run at the end
names=()
kinds=()
heavies=()
sections=()
commands=()
expects=()
section=closure
next_heavy=0

group() {
  section=$1
}

heavy() {
  next_heavy=1
  "$@"
}

register() {
  local expect=
  while [ "$2" = --expect ]; do
    expect+=$3$'\n'
    set -- "$1" "${@:4}"
  done
  names+=("$2")
  kinds+=("$1")
  heavies+=("$next_heavy")
  sections+=("$section")
  commands+=("$(printf '%q ' "${@:3}")")
  expects+=("$expect")
  next_heavy=0
}

check() {
  register check "$@"
}

# a bad input must make its check fail, and fail by judging, not by crashing;
# with --expect REGEX first (one or more), its log must show, for each, a
# failed item that matches
bad_case() {
  register bad "$@"
}

partition=build/corr_slice/results/asap7/corr_slice/closed/6_final.odb
top=build/efate_corr/results/asap7/efate_corr/base/6_final.odb

check slvt_share_partition python3 scripts/signoff/slvt_share.py "$partition" --work "$out/slvt_share_partition"
heavy check slvt_share_top python3 scripts/signoff/slvt_share.py "$top" --work "$out/slvt_share_top"
bad_case slvt_share_bad python3 scripts/signoff/slvt_share.py "$partition" --edit tests/cases/signoff_slvt_high.tcl \
  --work "$out/slvt_share_bad"

check floorplan_partition python3 scripts/signoff/floorplan_targets.py partition "$partition" \
  --work "$out/floorplan_partition"
heavy check floorplan_top python3 scripts/signoff/floorplan_targets.py top "$top" --work "$out/floorplan_top"
bad_case floorplan_partition_bad python3 scripts/signoff/floorplan_targets.py partition "$partition" \
  --edit tests/cases/signoff_partition_square.tcl --work "$out/floorplan_partition_bad"
heavy bad_case floorplan_top_bad python3 scripts/signoff/floorplan_targets.py top "$top" \
  --edit tests/cases/signoff_partition_moved.tcl --work "$out/floorplan_top_bad"

check reset_x python3 scripts/signoff/reset_x.py --work "$out/reset_x"
bad_case reset_x_bad python3 scripts/signoff/reset_x.py --extra tests/cases/signoff_reset_lost.sv \
  --work "$out/reset_x_bad"

# the partition's abstracts have their supply pins at the top's landings
landings=signoff/corr_slice.sources.toml
check landing_pins tclsh flow/scripts/landing_pins.tcl check build/corr_slice/views/corr_slice.lef "$landings"
group kit
check landing_pins_kit tclsh flow/scripts/landing_pins.tcl check build/corr_slice/views_kit/corr_slice.lef "$landings"
check landing_pins_handoff_closure tclsh flow/scripts/landing_pins.tcl check build/handoff/corr_slice/closure/corr_slice.lef \
  "$landings"
check landing_pins_handoff_eco tclsh flow/scripts/landing_pins.tcl check build/handoff/corr_slice/eco/corr_slice.lef \
  "$landings"
group closure
bad_case landing_pins_moved tclsh flow/scripts/landing_pins.tcl check build/corr_slice/views/corr_slice.lef \
  tests/cases/landing_pins_moved.toml

check ir_sum_signoff python3 scripts/signoff/ir_sum.py build/signoff/corr_slice build/signoff/efate_corr --top-signoff
bad_case ir_sum_signoff_bad python3 scripts/signoff/ir_sum.py build/signoff/corr_slice tests/cases/signoff_ir_rail_missing \
  --top-signoff
bad_case ir_sum_signoff_partition_bad python3 scripts/signoff/ir_sum.py tests/cases/signoff_ir_rail_missing \
  build/signoff/efate_corr --top-signoff

heavy check flat_timing python3 scripts/signoff/flat_timing.py --work "$out/flat_timing"
heavy bad_case flat_timing_bad python3 scripts/signoff/flat_timing.py --extra-sdc tests/cases/signoff_flat_uncertainty.sdc \
  --work "$out/flat_timing_bad"
heavy bad_case flat_timing_unannotated python3 scripts/signoff/flat_timing.py --slice-run tests/cases/signoff_flat_unannotated \
  --slice-netlist build/signoff/corr_slice/layout/final.v --work "$out/flat_timing_unannotated"

# the slew at every pin of the clock trees, and at every pin that a
# partition input reaches, on the sign-off runs' layouts and parasitics
check tree_slew_partition python3 scripts/signoff/tree_slew.py partition --run build/signoff/corr_slice \
  --config signoff/corr_slice.toml --work "$out/tree_slew_partition"
bad_case --expect '[0-9]+ buffer pins, worst .* limit 90 ps' tree_slew_leaf_weak \
  python3 scripts/signoff/tree_slew.py partition --run build/signoff/corr_slice --config signoff/corr_slice.toml \
  --corners SS --edit tests/cases/tree_slew_leaf_weak.tcl --work "$out/tree_slew_leaf_weak"
heavy check tree_slew_top python3 scripts/signoff/tree_slew.py top --run build/signoff/efate_corr \
  --slice-run build/signoff/corr_slice --config signoff/efate_corr.toml --work "$out/tree_slew_top"
heavy bad_case --expect 'partitions: [0-9]+ buffer pins, worst .* limit 90 ps' \
  --expect 'partition inputs, .* limit 320 ps' tree_slew_partition_weak \
  python3 scripts/signoff/tree_slew.py top --run build/signoff/efate_corr --slice-run build/signoff/corr_slice \
  --config signoff/efate_corr.toml --corners SS --edit tests/cases/tree_slew_partition_weak.tcl \
  --work "$out/tree_slew_partition_weak"

heavy check scan_shift_partition python3 scripts/signoff/scan_shift.py partition build/signoff/corr_slice/layout/final.v \
  --work "$out/scan_shift_partition"
heavy bad_case scan_shift_bad python3 scripts/signoff/scan_shift.py partition "$partition" \
  --edit tests/cases/signoff_chain_broken.tcl --work "$out/scan_shift_bad"
# the top's final database, with the netlist of the partition's sign-off,
# before the top's sign-off run
group closure-layout
heavy check scan_shift_top python3 scripts/signoff/scan_shift.py top "$top" \
  build/signoff/corr_slice/layout/final.v --work "$out/scan_shift_top"
group closure

# the kit-update ECO's layouts, with the ECO's sign-off runs
group kit
kit_partition=build/corr_slice/results/asap7/corr_slice
kit_top=build/efate_corr/results/asap7/efate_corr

check kit_banned_partition python3 scripts/kit/banned_instances.py "$kit_partition/kit/6_final.v" \
  --work "$out/kit_banned_partition"
check kit_banned_top python3 scripts/kit/banned_instances.py "$kit_top/kit/6_final.v" --work "$out/kit_banned_top"
bad_case kit_banned_bad python3 scripts/kit/banned_instances.py "$kit_partition/kit/6_final.v" \
  --edit tests/cases/kit_banned_instance.sed --work "$out/kit_banned_bad"

check kit_share_partition python3 scripts/kit/eco_compare.py share "$kit_partition/closed/6_final.odb" \
  "$kit_partition/kit/6_final.odb" --work "$out/kit_share_partition"
heavy check kit_share_top python3 scripts/kit/eco_compare.py share "$kit_top/base/6_final.odb" "$kit_top/kit/6_final.odb" \
  --work "$out/kit_share_top"
bad_case kit_share_bad python3 scripts/kit/eco_compare.py share "$kit_partition/closed/6_final.odb" \
  "$kit_partition/kit/6_final.odb" --edit tests/cases/kit_share_swapped.tcl --work "$out/kit_share_bad"

check kit_frozen_partition python3 scripts/kit/eco_compare.py frozen "$kit_partition/closed/6_final.odb" \
  "$kit_partition/kit/6_final.odb" --work "$out/kit_frozen_partition"
heavy check kit_frozen_top python3 scripts/kit/eco_compare.py frozen "$kit_top/base/6_final.odb" "$kit_top/kit/6_final.odb" \
  --work "$out/kit_frozen_top"
bad_case kit_frozen_macro_moved python3 scripts/kit/eco_compare.py frozen "$kit_partition/closed/6_final.odb" \
  "$kit_partition/kit/6_final.odb" --edit tests/cases/kit_frozen_macro_moved.tcl --work "$out/kit_frozen_macro_moved"
bad_case kit_frozen_strap_cut python3 scripts/kit/eco_compare.py frozen "$kit_partition/closed/6_final.odb" \
  "$kit_partition/kit/6_final.odb" --edit tests/cases/kit_frozen_strap_cut.tcl --work "$out/kit_frozen_strap_cut"

kit_signoff_partition=build/signoff/corr_slice_eco
kit_signoff_top=build/signoff/efate_corr_eco
check slvt_share_partition_kit python3 scripts/signoff/slvt_share.py "$kit_partition/kit/6_final.odb" \
  --work "$out/slvt_share_partition_kit"
heavy check slvt_share_top_kit python3 scripts/signoff/slvt_share.py "$kit_top/kit/6_final.odb" \
  --work "$out/slvt_share_top_kit"
check ir_sum_signoff_kit python3 scripts/signoff/ir_sum.py "$kit_signoff_partition" "$kit_signoff_top" --top-signoff
heavy check flat_timing_kit python3 scripts/signoff/flat_timing.py --top-run "$kit_signoff_top" \
  --slice-run "$kit_signoff_partition" --work "$out/flat_timing_kit"

check tree_slew_partition_kit python3 scripts/signoff/tree_slew.py partition --run "$kit_signoff_partition" \
  --config signoff/corr_slice_eco.toml --work "$out/tree_slew_partition_kit"
heavy check tree_slew_top_kit python3 scripts/signoff/tree_slew.py top --run "$kit_signoff_top" \
  --slice-run "$kit_signoff_partition" --config signoff/efate_corr_eco.toml --work "$out/tree_slew_top_kit"

# the interrupt ECO on the kit-update top, with its sign-off run and the
# kit-update partition's; the layout checks' bad inputs are edits of the
# kit-update top. Those of group irq-layout read the final database alone,
# and run beside the ECO's sign-off
group irq-layout
irq_top=$kit_top/irq
irq_signoff_top=build/signoff/efate_corr_irq
new_cells=build/efate_corr/irq/new_cells.txt

check reset_x_irq python3 scripts/signoff/reset_x.py designs/efate_corr_irq.json --control irq --work "$out/reset_x_irq"
bad_case reset_x_irq_lost python3 scripts/signoff/reset_x.py designs/efate_corr_irq.json --control irq \
  --extra tests/cases/reset_x_irq_lost.sv --work "$out/reset_x_irq_lost"

check irq_banned python3 scripts/kit/banned_instances.py "$irq_top/6_final.v" --work "$out/irq_banned"

heavy check irq_share python3 scripts/kit/eco_compare.py share "$kit_top/kit/6_final.odb" "$irq_top/6_final.odb" \
  --new-cells "$new_cells" --limit-pct 1 --work "$out/irq_share"
heavy bad_case irq_share_swapped python3 scripts/kit/eco_compare.py share "$kit_top/kit/6_final.odb" \
  "$kit_top/kit/6_final.odb" --edit tests/cases/irq_share_swapped.tcl --new-cells tests/cases/irq_new_cells.txt \
  --limit-pct 1 --work "$out/irq_share_swapped"

heavy check irq_frozen python3 scripts/kit/eco_compare.py frozen "$kit_top/kit/6_final.odb" "$irq_top/6_final.odb" \
  --new-ports irq --work "$out/irq_frozen"
heavy bad_case irq_frozen_pin_moved python3 scripts/kit/eco_compare.py frozen "$kit_top/kit/6_final.odb" \
  "$kit_top/kit/6_final.odb" --edit tests/cases/irq_frozen_pin_moved.tcl --new-ports irq \
  --work "$out/irq_frozen_pin_moved"

heavy check scan_shift_irq python3 scripts/signoff/scan_shift.py top "$irq_top/6_final.odb" \
  "$kit_signoff_partition/layout/final.v" --work "$out/scan_shift_irq"

heavy check slvt_share_top_irq python3 scripts/signoff/slvt_share.py "$irq_top/6_final.odb" \
  --work "$out/slvt_share_top_irq"

group irq
heavy check flat_timing_irq python3 scripts/signoff/flat_timing.py --top-run "$irq_signoff_top" \
  --slice-run "$kit_signoff_partition" --config signoff/efate_corr_irq.toml --ports irq --work "$out/flat_timing_irq"
heavy bad_case flat_timing_irq_unconstrained python3 scripts/signoff/flat_timing.py --top-run "$kit_signoff_top" \
  --slice-run "$kit_signoff_partition" --config signoff/efate_corr_irq.toml --ports irq \
  --work "$out/flat_timing_irq_unconstrained"

heavy check tree_slew_irq python3 scripts/signoff/tree_slew.py top --run "$irq_signoff_top" \
  --slice-run "$kit_signoff_partition" --config signoff/efate_corr_irq.toml --work "$out/tree_slew_irq"

check ir_sum_signoff_irq python3 scripts/signoff/ir_sum.py "$kit_signoff_partition" "$irq_signoff_top" --top-signoff

heavy check clock_slew_irq python3 scripts/signoff/clock_slew.py --run "$irq_signoff_top" \
  --reference-run "$kit_signoff_top" --new-cells "$new_cells" --work "$out/clock_slew_irq"
heavy bad_case clock_slew_leaf_weak python3 scripts/signoff/clock_slew.py --run "$kit_signoff_top" \
  --reference-run "$kit_signoff_top" --new-cells tests/cases/irq_clock_cells.txt \
  --edit tests/cases/clock_slew_leaf_weak.tcl --work "$out/clock_slew_leaf_weak"

# running
logs=$out/logs
results=$out/results
passed=0
open=0
failed=0

selected() {
  local name=${names[$1]} pattern
  if [ ${#groups[@]} -gt 0 ] && [[ " ${groups[*]} " != *" ${sections[$1]} "* ]]; then
    return 1
  fi
  [ ${#patterns[@]} -eq 0 ] && return 0
  for pattern in "${patterns[@]}"; do
    [[ $name == $pattern ]] && return 0
  done
  return 1
}

listed() {
  grep -q "^efate_corr:own:$1[[:space:]]" scripts/signoff/pending 2>/dev/null
}

# the first expected failure of a bad case that its log does not show
unmatched() {
  local pattern
  while IFS= read -r pattern; do
    if [ -n "$pattern" ] && ! grep -E -q "^fail  .*($pattern)" "$2"; then
      echo "$pattern"
      return
    fi
  done <<<"${expects[$1]}"
}

verdict() {
  local name=${names[$1]} status=$2 seconds=$3
  local log=$logs/$name.log
  if [ "${kinds[$1]}" = check ]; then
    if [ "$status" -eq 0 ]; then
      echo "pass  $name  $seconds s"
    elif listed "$name"; then
      echo "open  $name  $seconds s: $(tail -1 "$log")"
    else
      echo "FAIL  $name  $seconds s: $(tail -1 "$log")"
    fi
  elif [ "$status" -eq 0 ]; then
    echo "FAIL  $name: the check passed on its bad input"
  elif grep -q "^FAIL .*crashed" "$log"; then
    echo "FAIL  $name: the check crashed on its bad input"
  elif missed=$(unmatched "$1" "$log"); [ -n "$missed" ]; then
    echo "FAIL  $name: no failed item on what the bad input breaks ($missed): $(tail -1 "$log")"
  else
    echo "pass  $name (failed as it should: $(tail -1 "$log"))"
  fi
}

tally() {
  echo "$1"
  case $1 in
    pass*) passed=$((passed + 1)) ;;
    open*) open=$((open + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
}

order=()
for index in "${!names[@]}"; do
  selected "$index" && order+=("$index")
done

if [ -n "$summary" ]; then
  for index in "${order[@]}"; do
    if [ -s "$summary/results/${names[$index]}" ]; then
      tally "$(cat "$summary/results/${names[$index]}")"
    else
      tally "FAIL  ${names[$index]}: not run"
    fi
  done
  echo "$passed passed, $open open, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

mkdir -p "$logs" "$results"
status=$(mktemp -d)
declare -A pids=()

# each check runs in its own process group, which an interrupt ends
set -m
stop() {
  local pid
  for pid in "${pids[@]}"; do
    kill -- -"$pid" 2>/dev/null
  done
  rm -rf "$status"
  exit 130
}
trap stop INT TERM

launch() {
  local name=${names[$1]}
  rm -f "$results/$name"
  (
    start=$SECONDS
    eval "${commands[$1]}" >"$logs/$name.log" 2>&1
    echo "$? $((SECONDS - start))" >"$status/$name.part"
    mv "$status/$name.part" "$status/$name"
  ) &
  pids[$1]=$!
}

# checks start in the listed order as slots free up, a heavy one only
# while fewer than the heavy limit run, and report in the listed order
waiting=("${order[@]}")
running=0
running_heavy=0
shown=0
while [ "$shown" -lt ${#order[@]} ]; do
  left=()
  for index in "${waiting[@]}"; do
    if [ "$running" -lt "$jobs" ] && { [ "${heavies[$index]}" -eq 0 ] || [ "$running_heavy" -lt "$heavy_limit" ]; }; then
      launch "$index"
      running=$((running + 1))
      running_heavy=$((running_heavy + heavies[index]))
    else
      left+=("$index")
    fi
  done
  waiting=("${left[@]}")

  wait -n 2>/dev/null || [ "$running" -eq 0 ] || sleep 1
  for index in "${!pids[@]}"; do
    if [ -e "$status/${names[$index]}" ]; then
      unset "pids[$index]"
      running=$((running - 1))
      running_heavy=$((running_heavy - heavies[index]))
    fi
  done

  while [ "$shown" -lt ${#order[@]} ] && [ -e "$status/${names[${order[$shown]}]}" ]; do
    index=${order[$shown]}
    read -r code seconds <"$status/${names[$index]}"
    line=$(verdict "$index" "$code" "$seconds")
    echo "$line" >"$results/${names[$index]}"
    tally "$line"
    shown=$((shown + 1))
  done
done
rm -rf "$status"

echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
