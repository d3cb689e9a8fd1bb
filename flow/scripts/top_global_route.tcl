# the top's global route, in a step of the project's own: the stock step
# stops at the end of any incremental round that leaves overflow, and the
# clock groups are balanced again on the router's parasitics. The session
# holds the slow corner alone, where the register clock has its own latency;
# timing is repaired before routing (one corner a session, top_cts_setup.tcl
# and top_cts_hold.tcl) and on the routed database (top_eco_*.tcl)
source $::env(SCRIPTS_DIR)/load.tcl
utl::set_metrics_stage "globalroute__{}"
load_design 4_cts.odb 4_cts.sdc
source $::env(EFATE_CORR_HOOKS)/top_grt_pre.tcl
log_cmd pin_access

# the partitions are routed as core cells and made blocks again at once:
# the router halves the layer above a block's highest obstruction, and so
# counted 3 of the 9 M6 tracks in a gcell over them, where 8 are free
set partition [[ord::get_db] findMaster corr_slice]
$partition setType CORE
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
$partition setType BLOCK
source $::env(EFATE_CORR_HOOKS)/top_grt_balance.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_0_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
