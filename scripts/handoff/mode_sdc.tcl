# the reference registers of the port budgets are chosen on the extracted
# wires at SS, so the session reads the slow corner alone
foreach file [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}
read_db $::env(HANDOFF_ODB)
if {$::env(DESIGN_NAME) eq "efate_corr"} {
  source $::env(EFATE_CORR_HOOKS)/top_final_report_pre.tcl
}
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set sdc $::env(HANDOFF_OUT)
write_sdc -no_timestamp $sdc

# write_sdc names each library cell under the session's corner library
# (corr_slice_SS/corr_slice); the derates on the partition and the memories
# are written for any library, so that the file serves every corner
set stream [open $sdc]
set text [read $stream]
close $stream
set count [regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text]
set stream [open $sdc w]
puts -nonewline $stream $text
close $stream
utl::info FLW 957 "handoff: $sdc written, $count library cell names taken to any library"
