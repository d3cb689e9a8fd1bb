# one corner a session, so that each view carries its own corner's delays
set corner $::env(EFATE_CORR_VIEW_CORNER)
set folder $::env(EFATE_CORR_VIEW_FOLDER)
file mkdir $folder

set libraries(SS) $::env(WC_NLDM_LIB_FILES)
set libraries(FF) $::env(BC_NLDM_LIB_FILES)
set libraries(TT) $::env(TC_NLDM_LIB_FILES)
foreach file [concat $libraries($corner) $::env(CORR_SLICE_VIEWS)/corr_slice_$corner.lib] {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(EFATE_CORR_HOOKS)/top_final_report_pre.tcl

# the wires are extracted once, in the first corner's session; the rules
# serve every corner
set spef $folder/efate_corr.spef
if {![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# the views leave the clock ports undriven, since write_timing_model would
# count the driver into every arc; the budgets' reference registers are
# taken from the clock arrivals, so the wires come first
set ::efate_corr_views 1
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(EFATE_CORR_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

write_timing_model -library_name efate_corr_$corner $folder/efate_corr_$corner.lib
source $::env(EFATE_CORR_HOOKS)/view_checks.tcl
view_derated_checks $folder/efate_corr_$corner.lib [delete_from_list [all_inputs] [get_ports {core_clk bus_clk}]] 0
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/efate_corr.lef
  write_verilog $folder/efate_corr.v
  write_sdc -no_timestamp $folder/efate_corr.sdc
}
