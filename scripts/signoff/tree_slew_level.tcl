# a level's final layout with one corner's parasitics and one mode's
# constraints, and the slew at every pin of its clock tree
suppress_message STA 1212
foreach library [split [string trim $::env(CHECK_LIBS)] \n] {
  read_liberty $library
}
read_db $::env(CHECK_DB)

set spef $::env(CHECK_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
foreach file [split [string trim $::env(CHECK_SDC)] \n] {
  read_sdc $file
}
set_propagated_clock [all_clocks]
set_cmd_units -time ps
if {$::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

source [file join [file dirname [info script]] tree_slew.tcl]
tree_slew_report
