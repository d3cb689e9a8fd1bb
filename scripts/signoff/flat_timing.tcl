foreach library [split [string trim $::env(CHECK_LIBS)] \n] {
  read_liberty $library
}
read_verilog $::env(CHECK_SLICE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design efate_corr

set slices [get_cells -filter "ref_name == corr_slice" *]
puts "slices [llength $slices]"

# the top's parasitics, then each partition copy's under its instance; the
# divider is the one each file names
proc read_parasitics {spef args} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef {*}$args $spef
  sta::set_path_divider /
}
if {$::env(CHECK_TOP_SPEF) ne ""} {
  read_parasitics $::env(CHECK_TOP_SPEF)
  foreach slice $slices {
    read_parasitics $::env(CHECK_SLICE_SPEF) -path [get_full_name $slice]
  }
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built $::env(CHECK_TREE)
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_EXTRA_SDC) ne ""} {
  read_sdc $::env(CHECK_EXTRA_SDC)
}
if {$::env(CHECK_TREE)} {
  set_propagated_clock [all_clocks]
}

set_cmd_units -time ns
foreach side {max min} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq ""} {
    puts "worst $side none"
  } else {
    puts "worst $side [join $worst]"
  }
  report_checks -path_delay $side -format full_clock_expanded -digits 4
}
