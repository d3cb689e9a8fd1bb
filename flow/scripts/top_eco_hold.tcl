source $::env(EFATE_CORR_HOOKS)/top_eco_lib.tcl
set from $::env(EFATE_CORR_ECO_FROM)
set to $::env(EFATE_CORR_ECO_TO)
set mode $::env(EFATE_CORR_ECO_MODE)
set results $::env(RESULTS_DIR)
top_eco_read $from.odb

# the fast corner alone, where the register clock has its own latency, and
# the mode's own constraints, as sign-off judges them
top_eco_constraints [file join $::env(EFATE_CORR_CONSTRAINTS) efate_corr_$mode.sdc] $from
report_worst_slack -min
report_tns -min
report_worst_slack -max

# this session sees no setup at the slow corner. In the mission mode a hold
# buffer must leave this corner's setup slack above the largest step from it
# to the slow corner's, over the endpoints near the slow corner's limit. The
# shift mode's own setup at 5 ns bounds nothing, and the slow corner's
# session after it repairs the mission setup that its buffers take
if {$mode eq "func"} {
  set setup_margin [top_eco_setup_gap $results/$::env(EFATE_CORR_ECO_SLACK).slack]
} else {
  set setup_margin 0
}
utl::info FLW 997 [format "eco: setup margin %.1f ps in %s" $setup_margin $mode]

set places [top_eco_places]
set pins [top_eco_pins]

# slew and capacitance at this corner too, ahead of hold: the fast
# corner's pin capacitances are 17 to 19% above the slow corner's, so on
# a net whose slew is mostly its wire's the far pins read more slew at FF
# than at SS. The margin covers the step from this session's parasitics to
# the routed result's, which read up to 9% more slew on a broadcast driver
# at SS (top_eco_setup.tcl); scan_en is freed as in the slow corner's
# session. repair_design leaves a net whose wire its own estimate judges
# within the limit, so the loads still over it then go behind a buffer
if {$::env(EFATE_CORR_ECO_DESIGN)} {
  set margin $::env(EFATE_CORR_ECO_FAST_SLEW_MARGIN)
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $margin -verbose
  top_eco_split_slew [expr {$margin / 100.0}]
  set_case_analysis 0 [get_ports scan_en]
}
set design_added [top_eco_added $places]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $setup_margin -verbose

top_eco_legalize $places
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_tns -max

utl::info FLW 993 "eco: $design_added buffers for slew and capacitance,\
  [expr {[top_eco_added $places] - $design_added}] hold buffers"
top_eco_touched $pins $results/$from.nets $results/$to.nets
top_eco_spef_without $results/$from.spef $results/$to.spef $results/$to.nets
top_eco_write $to.odb
