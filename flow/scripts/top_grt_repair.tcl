# Repair on the router's parasitics, one corner and one mode a session, so
# that the register clock has its own latency: slew, capacitance and setup
# at SS in the mission mode, then hold at FF in each mode and at SS in the
# mission mode. Each session
# routes the database again (the partitions as core cells, as in
# top_global_route.tcl), repairs inside an incremental round and writes the
# guides that detailed routing reads.
source $::env(EFATE_CORR_HOOKS)/top_eco_lib.tcl
set from $::env(EFATE_CORR_GRT_FROM)
set to $::env(EFATE_CORR_GRT_TO)
set mode $::env(EFATE_CORR_GRT_MODE)
set results $::env(RESULTS_DIR)
top_eco_read $from.odb

source $::env(EFATE_CORR_HOOKS)/top_grt_pre.tcl
set partition [[ord::get_db] findMaster corr_slice]
$partition setType CORE
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
$partition setType BLOCK

# the SDC takes its port budgets' reference registers from the clock
# arrivals that it sees, so the wires are estimated before it is read, as
# in sign-off (read without them, the bus inputs' reference came 20 ps late
# at FF), and again after its loads
estimate_parasitics -global_routing
set ::clock_tree_built 1
source [file join $::env(EFATE_CORR_CONSTRAINTS) efate_corr_$mode.sdc]
set_propagated_clock [all_clocks]
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [get_nets [$net getName]]
  }
}
set_dont_touch $clock_nets
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

set places [top_eco_places]
global_route -start_incremental
if {$::env(EFATE_CORR_GRT_CHECK) eq "setup"} {
  # after the hold sessions the repair keeps their buffers, which the
  # unbuffering move would take out again
  if {$::env(EFATE_CORR_GRT_DESIGN)} {
    # the mission mode holds scan_en, whose nets then carry no slew; sign-off
    # judges their slew all the same (0.85 ns on 946 enable pins of one net)
    unset_case_analysis [get_ports scan_en]
    repair_design -verbose
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
  } else {
    repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_buffer_removal -verbose
  }
} else {
  # a hold buffer in the mission mode must leave this corner's setup slack
  # above the largest step from it to the slow corner's, over the endpoints
  # near the slow corner's limit; the shift mode's 5 ns bound nothing. At
  # the slow corner itself the step is nil and a margin of its own applies
  if {$mode eq "func"} {
    set setup_margin [top_eco_setup_gap $results/$::env(EFATE_CORR_GRT_SLACK).slack]
    if {[info exists ::env(EFATE_CORR_GRT_SETUP_MARGIN)]} {
      set setup_margin [expr {$setup_margin + $::env(EFATE_CORR_GRT_SETUP_MARGIN)}]
    }
  } else {
    set setup_margin 0
  }
  utl::info FLW 985 [format "grt repair: setup margin %.1f ps in %s" $setup_margin $mode]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $setup_margin -verbose
}
top_eco_legalize $places
global_connect
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
if {$::env(EFATE_CORR_GRT_CHECK) eq "setup"} {
  top_eco_write_slacks $results/$to.slack 100
}
unset_dont_touch $clock_nets
write_guides $results/route.guide
write_db $results/$to.odb
