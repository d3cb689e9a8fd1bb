foreach library [split [string trim $::env(CHECK_LIBS)] \n] {
  read_liberty $library
}
read_verilog $::env(CHECK_SLICE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design efate_corr

set slices [get_cells -filter "ref_name == corr_slice" *]
puts "slices [llength $slices]"

# the top's parasitics, then each partition copy's under its instance
if {$::env(CHECK_TOP_SPEF) ne ""} {
  read_spef $::env(CHECK_TOP_SPEF)
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(CHECK_SLICE_SPEF)
  }

  # a driver without parasitics counts only where it has a load
  sta::with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  set unannotated 0
  set partial 0
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set partial $count
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [sta::find_port $name]
    }
    if {$pin eq "NULL"} {
      puts "unannotated_unknown $name"
      continue
    }
    set loads 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        $edges next
        incr loads
      }
      $edges finish
    }
    if {$loads} {
      incr unannotated
      puts "unannotated_loaded $name"
    }
  }
  puts "annotation $unannotated $partial"
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built $::env(CHECK_TREE)
if {$::env(CHECK_SDC_NS)} {
  set_cmd_units -time ns
  read_sdc $::env(CHECK_SDC)
  set_cmd_units -time ps
} else {
  read_sdc $::env(CHECK_SDC)
}
foreach file [split $::env(CHECK_EXTRA_SDC) \n] {
  read_sdc $file
}
if {$::env(CHECK_TREE)} {
  set_propagated_clock [all_clocks]
}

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
