# the top's global route, in a step of the project's own: the stock step
# stops at the end of any incremental round that leaves overflow. Timing
# is repaired before (one corner a session, top_cts_setup.tcl and
# top_cts_hold.tcl) and after routing: with both corners loaded the
# register clock reads about 140 ps early at SS, and with the router's
# parasitics repair_design rerouted nets at every buffer it put in (not
# ended after 25 minutes, at 29,000 of 38,000 nets)
source $::env(SCRIPTS_DIR)/load.tcl
utl::set_metrics_stage "globalroute__{}"
load_design 4_cts.odb 4_cts.sdc
source $::env(EFATE_CORR_HOOKS)/top_grt_pre.tcl
log_cmd pin_access
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
