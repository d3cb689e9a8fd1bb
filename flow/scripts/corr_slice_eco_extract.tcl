source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set results $::env(CORR_SLICE_ECO_RESULTS)
file mkdir $results
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/eco_before.spef
