# one corner a session, as sign-off reads the views
set corner $::env(EFATE_CORR_CORNER)
set libraries(SS) $::env(WC_NLDM_LIB_FILES)
set libraries(FF) $::env(BC_NLDM_LIB_FILES)
set libraries(TT) $::env(TC_NLDM_LIB_FILES)
foreach file [concat $libraries($corner) $::env(CORR_SLICE_VIEWS)/corr_slice_$corner.lib] {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/$::env(EFATE_CORR_ECO_ODB)
source $::env(EFATE_CORR_HOOKS)/top_final_report_pre.tcl

# the port budgets' reference registers are taken from the clock arrivals
# that the SDC sees, so the SPEF comes first, and again after the SDC's loads
read_spef $::env(RESULTS_DIR)/$::env(EFATE_CORR_ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(EFATE_CORR_ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$::env(EFATE_CORR_ECO_SPEF)

set mode [file rootname [file tail $::env(EFATE_CORR_ECO_SDC)]]
puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, %d endpoints; hold WNS %.1f ps, TNS %.1f ps, %d endpoints" \
  $::env(EFATE_CORR_ECO_ODB) $mode \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::endpoint_violation_count min]]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}

# limits: the pins over each, counted from the report
set stem [file rootname $::env(EFATE_CORR_ECO_ODB)]_${mode}_$corner
foreach limit {max_slew max_capacitance max_fanout} {
  set file $::env(REPORTS_DIR)/${stem}_$limit.rpt
  report_check_types -$limit -violators > $file
  set stream [open $file]
  set count [regexp -all -line {\(VIOLATED\)\s*$} [read $stream]]
  close $stream
  puts [format "%s %s: %s %d pins over" $::env(EFATE_CORR_ECO_ODB) $mode $limit $count]
}
