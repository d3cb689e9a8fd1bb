read_db $::env(RESULTS_DIR)/$::env(EFATE_CORR_ECO_ODB)

# the supply layers' resistance and the clock nets' names as in the final
# report, so that every session of the stage matches the SPEF by name
source $::env(EFATE_CORR_HOOKS)/top_final_report_pre.tcl

# a session of its own, since extraction drops the router's patches from
# the wires of the database it runs on; nothing is written back
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EFATE_CORR_ECO_SPEF)

# every net of the SPEF is extracted: the list of nets that the sessions
# estimate from placement starts empty
close [open [file rootname $::env(RESULTS_DIR)/$::env(EFATE_CORR_ECO_SPEF)].nets w]
