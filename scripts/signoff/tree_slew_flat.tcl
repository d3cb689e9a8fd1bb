# the top read flat with its partitions, one corner's parasitics and one
# mode's constraints: the slew at every pin of the clock tree, and at every
# pin inside a partition that one of its inputs reaches
source [file join [file dirname [info script]] flat_load.tcl]
set_cmd_units -time ps
if {$::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

source [file join [file dirname [info script]] tree_slew.tcl]
tree_slew_report
partition_input_report $slices
