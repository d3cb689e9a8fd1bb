source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_3_cts_hold_shift.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# setup in a session of the slow corner alone, where the register clock has
# its own latency: with both corners loaded it read about 140 ps early, and
# 3,091 endpoints into the register domain seemed to miss setup that met
# it. The fast corner's hold pass follows (top_cts_hold.tcl).
set ::clock_tree_built 1
source $::env(EFATE_CORR_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
write_db $::env(RESULTS_DIR)/4_4_cts_setup.odb
