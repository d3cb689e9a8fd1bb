source $::env(KIT_HOOKS)/kit_eco_lib.tcl
kit_read $::env(RESULTS_DIR)/$::env(IRQ_FROM).odb
set folder $::env(KIT_FOLDER)
set changed [kit_read_list [expr {[info exists ::env(IRQ_CHANGED)] ? $::env(IRQ_CHANGED) : "$folder/changed_nets.txt"}]]

# the start's extraction with the new and rerouted nets estimated, and the
# mode's constraints with the interrupt's budget
set ::env(KIT_SDC) $::env(IRQ_MODE_SDC)
kit_constraints $::env(IRQ_SPEF) $changed
source $::env(IRQ_SDC)
kit_parasitics $::env(IRQ_SPEF) $changed

set corner [lindex $::env(CORNERS) 0]
set new [kit_read_list $folder/new_cells.txt]
set rewired [kit_read_list $folder/rewired_cells.txt]
set pins {}
foreach name [concat $new $rewired] {
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"] {
    lappend pins $pin
  }
}
lappend pins [get_ports irq]
set report $::env(REPORTS_DIR)/irq_timing_$::env(IRQ_MODE)_$corner.rpt
set stream [open $report w]
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  puts $stream "irq $::env(IRQ_MODE) $corner $side: [llength $paths] endpoints through the changed cells, worst $worst"
  foreach path [lrange $paths 0 9] {
    puts $stream "  [format %.2f [get_property $path slack]] [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
  set all [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  puts $stream "irq $::env(IRQ_MODE) $corner $side: worst of the whole top [get_property [lindex $all 0] slack] at [get_full_name [get_property [lindex $all 0] endpoint]]"
}
close $stream
report_checks -path_delay max -through $pins -format full_clock_expanded -fields {slew cap} -digits 2 > $::env(REPORTS_DIR)/irq_setup_$::env(IRQ_MODE)_$corner.rpt
report_checks -path_delay min -through $pins -format full_clock_expanded -fields {slew cap} -digits 2 > $::env(REPORTS_DIR)/irq_hold_$::env(IRQ_MODE)_$corner.rpt
puts [read [set file [open $report]]]
close $file

# the worst path of the whole top, for a look at what the change touches
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
report_checks -path_delay max -to [get_property $worst endpoint] -format full -fields {slew cap fanout} -digits 2 \
  > $::env(REPORTS_DIR)/irq_worst_$::env(IRQ_MODE)_$corner.rpt
