source [file join [file dirname [info script]] flat_load.tcl]

# analysis settings as in the levels' own timing sessions
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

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

# the worst path to or from each named port
foreach name [split $::env(CHECK_PORTS) \n] {
  set port [get_ports -quiet $name]
  foreach side {max min} {
    if {$port eq ""} {
      puts "port $name $side missing"
      continue
    }
    # a second search frees the path ends of the first, so an input is
    # searched from and any other port to
    set toward [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set worst {}
    foreach end [find_timing_paths $toward $port -path_delay $side -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
    if {$worst eq ""} {
      puts "port $name $side none"
    } else {
      puts "port $name $side [join $worst]"
    }
  }
}
