#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
work=${1:-build/kit_trial}
threads=2
kit=$root/scripts/kit
mkdir -p "$work/logs" "$work/spef"
cd "$work"

openroad_run() {
  local log=$1
  shift
  openroad -exit -no_splash -no_init -threads $threads "$@" >"logs/$log.log" 2>&1
}

# lists and rules
python3 "$kit/banned_cells.py" --spec "$root/doc/specification.rst" --write banned.txt >logs/banned_cells.log
python3 "$kit/scale_rc.py" rc >logs/scale_rc.log
python3 "$kit/check_rc.py" rc --work checks/kit_rc >logs/check_rc.log

# the closed partition, copied
cp "$root/build/corr_slice/results/asap7/corr_slice/closed/6_final.odb" base.odb

# parasitics of the routed wires, with the kit's and the scaled rules
extract() {
  KIT_DB=$1 KIT_RULES=$2 KIT_SPEF=spef/$3.spef openroad_run "extract_$3" "$kit/extract.tcl"
}
extract base.odb "$FLOW_HOME/platforms/asap7/rcx_patterns.rules" base_rc
extract base.odb rc/rcx_patterns.rules scaled_rc

# replacement, chosen at SS in the mission mode with the scaled wires
export KIT_MACRO_VIEWS=$root/build/macro_views
KIT_CORNER=SS KIT_DB=base.odb KIT_SPEF=spef/scaled_rc.spef KIT_SDC=$root/constraints/corr_slice_func.sdc \
  KIT_BANNED=banned.txt KIT_SWAPS=swaps.txt KIT_RVT_MARGIN=10 openroad_run replace_banned "$kit/replace_banned.tcl"
KIT_DB=base.odb KIT_SWAPS=swaps.txt KIT_OUTPUT=trial.odb openroad_run apply_swaps "$kit/apply_swaps.tcl"
extract trial.odb "$FLOW_HOME/platforms/asap7/rcx_patterns.rules" trial_base_rc
extract trial.odb rc/rcx_patterns.rules trial_scaled_rc

# what an ECO by threshold-voltage swaps of the allowed cells recovers
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*'
KIT_CORNER=SS KIT_DB=trial.odb KIT_SPEF=spef/trial_scaled_rc.spef KIT_SDC=$root/constraints/corr_slice_func.sdc \
  KIT_LAYER_RC=rc/set_rc.tcl KIT_BANNED=banned.txt KIT_DONT_USE="$dont_use" \
  KIT_REPAIR_MARGIN=0 KIT_SWAPS=repair_swaps.txt openroad_run swap_repair "$kit/swap_repair.tcl"
KIT_DB=trial.odb KIT_SWAPS=repair_swaps.txt KIT_OUTPUT=repaired.odb openroad_run apply_repair "$kit/apply_swaps.tcl"
extract repaired.odb rc/rcx_patterns.rules repaired_scaled_rc

# the leaf buffer of the rotator's tag flops, whose clock pins sign-off's
# clocks check read over 60 ps at TT with the scaled wires
echo '{clkbuf_3_5__f_rotator\/input_clock} BUFx8_ASAP7_75t_SL' >clock_swaps.txt
KIT_DB=repaired.odb KIT_SWAPS=clock_swaps.txt KIT_OUTPUT=clocked.odb openroad_run apply_clock "$kit/apply_swaps.tcl"
extract clocked.odb rc/rcx_patterns.rules clocked_scaled_rc

# the most that such swaps reach: a repair towards 20 ps, not applied
KIT_CORNER=SS KIT_DB=trial.odb KIT_SPEF=spef/trial_scaled_rc.spef KIT_SDC=$root/constraints/corr_slice_func.sdc \
  KIT_LAYER_RC=rc/set_rc.tcl KIT_BANNED=banned.txt KIT_DONT_USE="$dont_use" \
  KIT_REPAIR_MARGIN=20 KIT_SWAPS=ceiling_swaps.txt openroad_run swap_ceiling "$kit/swap_repair.tcl"

# timing, one mode and corner a session
variants="base:base.odb:base_rc cells:trial.odb:trial_base_rc rc:base.odb:scaled_rc both:trial.odb:trial_scaled_rc
  repaired:repaired.odb:repaired_scaled_rc clocked:clocked.odb:clocked_scaled_rc"
for variant in $variants; do
  IFS=: read -r name database parasitics <<<"$variant"
  for mode in func shift; do
    for corner in SS FF; do
      KIT_CORNER=$corner KIT_DB=$database KIT_SPEF=spef/$parasitics.spef KIT_SDC=$root/constraints/corr_slice_$mode.sdc \
        KIT_REPORTS=timing/$name/$mode/$corner openroad_run "timing_${name}_${mode}_$corner" "$kit/timing.tcl"
    done
  done
done

# the worst endpoints after the update, in each variant
head -5 timing/both/func/SS/setup_endpoints.tsv | cut -f3 >compared_endpoints.txt
for variant in $variants; do
  IFS=: read -r name database parasitics <<<"$variant"
  KIT_CORNER=SS KIT_DB=$database KIT_SPEF=spef/$parasitics.spef KIT_SDC=$root/constraints/corr_slice_func.sdc \
    KIT_REPORTS=timing/$name/func/SS KIT_PATHS_TO=compared_endpoints.txt openroad_run "timing_${name}_func_SS" "$kit/timing.tcl"
done

python3 "$kit/summary.py" . | tee logs/summary.log
