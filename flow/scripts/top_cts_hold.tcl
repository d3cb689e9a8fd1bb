source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# after the tree's balance, hold of the register clock's paths; after the
# setup pass at the slow corner, hold of every path (EFATE_CORR_HOLD_ALL)
set from [expr {[info exists ::env(EFATE_CORR_HOLD_ALL)] ? "4_4_cts_setup" : "4_1_cts_balance"}]
set to [expr {[info exists ::env(EFATE_CORR_HOLD_ALL)] ? "4_5_cts_hold" : "4_2_cts_hold"}]
read_db $::env(RESULTS_DIR)/$from.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# the delay cells stay barred here: this session sees no setup at the slow
# corner, and an HB4 cell (about 110 ps at FF) put on a path that is
# critical at SS cost 91 ps of setup there; plain buffers add what hold needs

# the fast corner alone, where the register clock has its own latency;
# paths that neither start nor end on it were repaired with both corners
# loaded, where setup is seen too
set ::clock_tree_built 1
source $::env(EFATE_CORR_FLOW_SDC)
set_propagated_clock [all_clocks]
if {![info exists ::env(EFATE_CORR_HOLD_ALL)]} {
  set_false_path -hold -from [get_clocks {core_clk bus_clk}] -to [get_clocks {core_clk bus_clk}]
}
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -min

set holds 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr holds
  }
}
utl::info FLW 974 "cts: $holds hold buffers"
write_db $::env(RESULTS_DIR)/$to.odb
