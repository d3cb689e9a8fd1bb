# the top's and the partitions' final netlists read flat, with each copy's
# parasitics under its instance, and the mode's constraints; sourced by the flat sessions of the own
# checks, with the files in CHECK_* variables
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
