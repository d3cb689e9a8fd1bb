source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc

# setup only: with ideal clocks, hold repair would pad the ports, whose
# hold is set by the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
# new buffers join the fence they were put in, as in the placement step
source $::env(EFATE_CORR_HOOKS)/top_regroup.tcl
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
