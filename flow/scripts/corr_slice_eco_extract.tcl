source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set results $::env(CORR_SLICE_ECO_RESULTS)
file mkdir $results
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/eco.spef
