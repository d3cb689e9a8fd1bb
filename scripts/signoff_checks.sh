#!/bin/bash
# the project's own checks on the final databases and sign-off runs, each
# also run once on its bad input; a miss listed in scripts/signoff/pending
# under efate_corr:own:NAME is open, any other is a failure (signoff/pending
# holds only the sign-off command's own checks)
set -uo pipefail
cd "$(dirname "$0")/.."

partition=build/corr_slice/results/asap7/corr_slice/closed/6_final.odb
top=build/efate_corr/results/asap7/efate_corr/base/6_final.odb
logs=build/checks/logs
mkdir -p "$logs"
passed=0
open=0
failed=0

# an optional pattern runs only the checks whose names match it
only=${1:-*}

listed() {
  grep -q "^efate_corr:own:$1[[:space:]]" scripts/signoff/pending 2>/dev/null
}

check() {
  local name=$1
  shift
  [[ $name == $only ]] || return 0
  local start=$SECONDS
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "pass  $name  $((SECONDS - start)) s"
    passed=$((passed + 1))
  elif listed "$name"; then
    echo "open  $name  $((SECONDS - start)) s: $(tail -1 "$logs/$name.log")"
    open=$((open + 1))
  else
    echo "FAIL  $name  $((SECONDS - start)) s: $(tail -1 "$logs/$name.log")"
    failed=$((failed + 1))
  fi
}

# a bad input must make its check fail, and fail by judging, not by crashing
bad_case() {
  local name=$1
  shift
  [[ $name == $only ]] || return 0
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "FAIL  $name: the check passed on its bad input"
    failed=$((failed + 1))
  elif grep -q "^FAIL .*crashed" "$logs/$name.log"; then
    echo "FAIL  $name: the check crashed on its bad input"
    failed=$((failed + 1))
  else
    echo "pass  $name (failed as it should: $(tail -1 "$logs/$name.log"))"
    passed=$((passed + 1))
  fi
}

check slvt_share_partition python3 scripts/signoff/slvt_share.py "$partition"
check slvt_share_top python3 scripts/signoff/slvt_share.py "$top"
bad_case slvt_share_bad python3 scripts/signoff/slvt_share.py "$partition" --edit tests/cases/signoff_slvt_high.tcl

check floorplan_partition python3 scripts/signoff/floorplan_targets.py partition "$partition"
check floorplan_top python3 scripts/signoff/floorplan_targets.py top "$top"
bad_case floorplan_partition_bad python3 scripts/signoff/floorplan_targets.py partition "$partition" \
  --edit tests/cases/signoff_partition_square.tcl
bad_case floorplan_top_bad python3 scripts/signoff/floorplan_targets.py top "$top" \
  --edit tests/cases/signoff_partition_moved.tcl

check reset_x python3 scripts/signoff/reset_x.py
bad_case reset_x_bad python3 scripts/signoff/reset_x.py --extra tests/cases/signoff_reset_lost.sv \
  --work build/checks/reset_x_bad

# the partition's abstracts have their supply pins at the top's landings
landings=signoff/corr_slice.sources.toml
check landing_pins tclsh flow/scripts/landing_pins.tcl check build/corr_slice/views/corr_slice.lef "$landings"
check landing_pins_kit tclsh flow/scripts/landing_pins.tcl check build/corr_slice/views_kit/corr_slice.lef "$landings"
check landing_pins_handoff_closure tclsh flow/scripts/landing_pins.tcl check build/handoff/corr_slice/closure/corr_slice.lef \
  "$landings"
check landing_pins_handoff_eco tclsh flow/scripts/landing_pins.tcl check build/handoff/corr_slice/eco/corr_slice.lef \
  "$landings"
bad_case landing_pins_moved tclsh flow/scripts/landing_pins.tcl check build/corr_slice/views/corr_slice.lef \
  tests/cases/landing_pins_moved.toml

check top_ir python3 scripts/signoff/top_ir.py --work build/checks/top_ir
bad_case top_ir_one_bump python3 scripts/signoff/top_ir.py --sources tests/cases/signoff_top_ir_one_bump.toml \
  --work build/checks/top_ir_one_bump
bad_case top_ir_no_power python3 scripts/signoff/top_ir.py --partition-run tests/cases/signoff_top_ir_no_power \
  --work build/checks/top_ir_no_power

check ir_sum python3 scripts/signoff/ir_sum.py build/signoff/corr_slice build/checks/top_ir
bad_case ir_sum_bad python3 scripts/signoff/ir_sum.py tests/cases/signoff_ir_rail_missing build/checks/top_ir
check ir_sum_signoff python3 scripts/signoff/ir_sum.py build/signoff/corr_slice build/signoff/efate_corr --top-signoff
bad_case ir_sum_signoff_bad python3 scripts/signoff/ir_sum.py build/signoff/corr_slice tests/cases/signoff_ir_rail_missing \
  --top-signoff

check flat_timing python3 scripts/signoff/flat_timing.py
bad_case flat_timing_bad python3 scripts/signoff/flat_timing.py --extra-sdc tests/cases/signoff_flat_uncertainty.sdc \
  --work build/checks/flat_timing_bad
bad_case flat_timing_unannotated python3 scripts/signoff/flat_timing.py --slice-run tests/cases/signoff_flat_unannotated \
  --slice-netlist build/signoff/corr_slice/layout/final.v --work build/checks/flat_timing_unannotated

check scan_shift_partition python3 scripts/signoff/scan_shift.py partition build/signoff/corr_slice/layout/final.v \
  --work build/checks/scan_shift_partition
bad_case scan_shift_bad python3 scripts/signoff/scan_shift.py partition "$partition" \
  --edit tests/cases/signoff_chain_broken.tcl --work build/checks/scan_shift_bad
check scan_shift_top python3 scripts/signoff/scan_shift.py top build/signoff/efate_corr/layout/final.v \
  build/signoff/corr_slice/layout/final.v --work build/checks/scan_shift_top

kit_partition=build/corr_slice/results/asap7/corr_slice
kit_top=build/efate_corr/results/asap7/efate_corr

check kit_banned_partition python3 scripts/kit/banned_instances.py "$kit_partition/kit/6_final.v" \
  --work build/checks/kit_banned_partition
check kit_banned_top python3 scripts/kit/banned_instances.py "$kit_top/kit/6_final.v" --work build/checks/kit_banned_top
bad_case kit_banned_bad python3 scripts/kit/banned_instances.py "$kit_partition/kit/6_final.v" \
  --edit tests/cases/kit_banned_instance.sed --work build/checks/kit_banned_bad

check kit_share_partition python3 scripts/kit/eco_compare.py share "$kit_partition/closed/6_final.odb" \
  "$kit_partition/kit/6_final.odb" --work build/checks/kit_share_partition
check kit_share_top python3 scripts/kit/eco_compare.py share "$kit_top/base/6_final.odb" "$kit_top/kit/6_final.odb" \
  --work build/checks/kit_share_top
bad_case kit_share_bad python3 scripts/kit/eco_compare.py share "$kit_partition/closed/6_final.odb" \
  "$kit_partition/kit/6_final.odb" --edit tests/cases/kit_share_swapped.tcl --work build/checks/kit_share_bad

check kit_frozen_partition python3 scripts/kit/eco_compare.py frozen "$kit_partition/closed/6_final.odb" \
  "$kit_partition/kit/6_final.odb" --work build/checks/kit_frozen_partition
check kit_frozen_top python3 scripts/kit/eco_compare.py frozen "$kit_top/base/6_final.odb" "$kit_top/kit/6_final.odb" \
  --work build/checks/kit_frozen_top
bad_case kit_frozen_macro_moved python3 scripts/kit/eco_compare.py frozen "$kit_partition/closed/6_final.odb" \
  "$kit_partition/kit/6_final.odb" --edit tests/cases/kit_frozen_macro_moved.tcl --work build/checks/kit_frozen_macro_moved
bad_case kit_frozen_strap_cut python3 scripts/kit/eco_compare.py frozen "$kit_partition/closed/6_final.odb" \
  "$kit_partition/kit/6_final.odb" --edit tests/cases/kit_frozen_strap_cut.tcl --work build/checks/kit_frozen_strap_cut

# the kit-update ECO's layouts, with the ECO's sign-off runs
kit_signoff_partition=build/signoff/corr_slice_eco
kit_signoff_top=build/signoff/efate_corr_eco
check slvt_share_partition_kit python3 scripts/signoff/slvt_share.py "$kit_partition/kit/6_final.odb" \
  --work build/checks/slvt_share_partition_kit
check slvt_share_top_kit python3 scripts/signoff/slvt_share.py "$kit_top/kit/6_final.odb" \
  --work build/checks/slvt_share_top_kit
check top_ir_kit python3 scripts/signoff/top_ir.py --layout "$kit_signoff_top/layout/final.odb" \
  --top-run "$kit_signoff_top" --partition-run "$kit_signoff_partition" \
  --limits signoff/efate_corr_eco.limits.toml --work build/checks/top_ir_kit
check ir_sum_kit python3 scripts/signoff/ir_sum.py "$kit_signoff_partition" build/checks/top_ir_kit
check ir_sum_signoff_kit python3 scripts/signoff/ir_sum.py "$kit_signoff_partition" "$kit_signoff_top" --top-signoff
check flat_timing_kit python3 scripts/signoff/flat_timing.py --top-run "$kit_signoff_top" \
  --slice-run "$kit_signoff_partition" --work build/checks/flat_timing_kit

echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
