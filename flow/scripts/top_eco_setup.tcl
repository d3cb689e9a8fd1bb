source $::env(EFATE_CORR_HOOKS)/top_eco_lib.tcl
set from $::env(EFATE_CORR_ECO_FROM)
set parasitics $::env(EFATE_CORR_ECO_PARASITICS)
set to $::env(EFATE_CORR_ECO_TO)
set results $::env(RESULTS_DIR)
top_eco_read $from.odb

# the mission constraints in a session of the slow corner alone, where the
# register clock has its own latency
top_eco_constraints [file join $::env(EFATE_CORR_CONSTRAINTS) efate_corr_func.sdc] $parasitics
report_worst_slack -max
report_tns
report_worst_slack -min

remove_fillers
set places [top_eco_places]
set pins [top_eco_pins]

# after the hold sessions the repair keeps their buffers, which the
# unbuffering move would take out again
if {$::env(EFATE_CORR_ECO_DESIGN)} {
  # the mission mode holds scan_en, whose nets then carry no slew; sign-off
  # judges their slew all the same (0.85 ns on 946 enable pins of one net)
  unset_case_analysis [get_ports scan_en]
  repair_design -verbose
  # the routed wires read up to 9% more slew than this session's extraction
  # (377 against 346 ps on one broadcast driver that no session changed)
  top_eco_size_slew 0.15
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
} else {
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_buffer_removal -verbose
}

# hold at this corner, where a partition's return into the broadcast
# pipeline is shortest; the setup margin covers the route's step
if {$::env(EFATE_CORR_ECO_HOLD)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 10 -verbose
}

top_eco_legalize $places
report_worst_slack -max
report_tns
report_worst_slack -min

# the endpoints that a hold buffer could break at this corner; the window
# is about three hold buffers at the slow corner
top_eco_write_slacks $results/$to.slack 100

top_eco_touched $pins $results/$parasitics.nets $results/$to.nets
top_eco_spef_without $results/$parasitics.spef $results/$to.spef $results/$to.nets
top_eco_write $to.odb
