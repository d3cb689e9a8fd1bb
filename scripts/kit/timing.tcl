source [file join [file dirname [info script]] session.tcl]

# figures in ps
set reports $::env(KIT_REPORTS)
file mkdir $reports
set figures [open $reports/figures.txt w]
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack]
  set negative 0
  set total 0.0
  set file [open $reports/${check}_endpoints.tsv w]
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
      incr negative
      set total [expr {$total + $slack}]
    }
    puts $file "[format %.2f $slack]\t[get_full_name [get_property $end startpoint]]\t[get_full_name [get_property $end endpoint]]"
  }
  close $file
  set worst [expr {[llength $ends] ? [format %.2f [get_property [lindex $ends 0] slack]] : "none"}]
  foreach {name value} [list wns $worst tns [format %.2f $total] violators $negative endpoints [llength $ends]] {
    puts "figure ${check}_$name $value"
    puts $figures "${check}_$name $value"
  }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins} \
    -digits 2 > $reports/${check}_paths.rpt
}
close $figures

# the same endpoints in every variant, to compare their paths
if {[info exists ::env(KIT_PATHS_TO)]} {
  set file [open $::env(KIT_PATHS_TO)]
  set ends [split [string trim [read $file]] \n]
  close $file
  set report [open $reports/compared_paths.rpt w]
  close $report
  foreach end $ends {
    report_checks -path_delay max -to [get_pins $end] -format full -fields {slew cap} -digits 2 >> $reports/compared_paths.rpt
  }
}
