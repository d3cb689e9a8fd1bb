source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_2_cts_hold.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
# no delay cells in a session that sees no setup at the slow corner (see
# top_cts_hold.tcl)

# shift mode in a session of its own, since a port's input delay with a
# reference pin can't be replaced: the clock mux passes core_clk to the
# register domain, whose inputs and scan links the functional constraints do
# not time this way; setup in shift has the 5 ns period to spare
set ::clock_tree_built 1
source [file join $::env(EFATE_CORR_CONSTRAINTS) efate_corr_shift.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -min
write_db $::env(RESULTS_DIR)/4_3_cts_hold_shift.odb
