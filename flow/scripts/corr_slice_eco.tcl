source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set results $::env(CORR_SLICE_ECO_RESULTS)

# timing with the routed wires, the tree built and scan_en free, as in the
# flow
set ::clock_tree_built 1
source [file join $::env(CORR_SLICE_CONSTRAINTS) corr_slice_flow.sdc]
set_propagated_clock [all_clocks]

# parasitics come from a session of their own, since extraction drops the
# router's patches from the wires of the session's database; each corner
# reads them, since read once the fast corner's hold came out wrong
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/eco.spef
}

proc corr_slice_report {stage} {
  foreach corner $::env(CORNERS) {
    puts "eco $stage: $corner setup WNS [format %.1f [sta::worst_slack -corner $corner -max]] ps,\
      hold WNS [format %.1f [sta::worst_slack -corner $corner -min]] ps"
  }
}
corr_slice_report before

# only threshold-voltage swaps: a flavour has the same layout and pins, so
# the routed wires stay as they are and only the GDS is written again
set footprints {}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set footprints [$inst getName] [list [$master getWidth] [$master getHeight]]
  dict set masters [$inst getName] [$master getName]
}

# a swap notifies the global router, which crashes unless it is set up;
# its incremental round is never closed, since no wire changes
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -sequence vt_swap -setup_margin 5 -skip_pin_swap -skip_gate_cloning \
  -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp -match_cell_footprint -verbose

# hold: a cell on the path takes the next slower flavour if setup through
# it keeps its margin at the slow corner. The target covers the 5 ps by
# which sign-off's own extraction read the first pass's input hold worse
set ::corr_slice_hold_target 8
proc corr_slice_slower {master} {
  foreach {from to} {_SL _L _L _R} {
    if {[string match *$from $master]} {
      set slower [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
      if {$slower ne "NULL"} {
        return $slower
      }
    }
  }
  return NULL
}

set swapped 0
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay min -corner fast -slack_max $::corr_slice_hold_target -group_path_count 50]
  if {![llength $paths]} break
  # the paths' output pins are read before any swap: a swap updates the
  # timing graph, and a path found before it then points at freed memory
  # (the loop stopped with signal 11 in sta::PathExpanded on the wider
  # grid); the pins themselves outlive a swap, which keeps the terminals
  set path_pins {}
  foreach path $paths {
    set pins {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend pins $pin
      }
    }
    lappend path_pins $pins
  }
  set progress 0
  foreach pins $path_pins {
    foreach pin $pins {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      set slower [corr_slice_slower [[$inst getMaster] getName]]
      if {$slower eq "NULL"} continue
      if {[get_property $pin slack_max] < 20} continue
      set original [$inst getMaster]
      $inst swapMaster $slower
      if {[get_property $pin slack_max] < 5} {
        $inst swapMaster $original
        continue
      }
      incr swapped
      set progress 1
      break
    }
  }
  if {!$progress} break
}
utl::info FLW 953 "eco: $swapped cells took a slower flavour for hold"

# the swaps go to a list that a plain session applies: written from here,
# the database lost the wires of every swapped cell's nets to the global
# router's incremental round
set swaps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![dict exists $footprints $name] || [dict get $footprints $name] ne [list [$master getWidth] [$master getHeight]]} {
    utl::error FLW 954 "eco: $name changed its footprint or is new"
  }
  if {[dict get $masters $name] ne [$master getName]} {
    lappend swaps [list $name [$master getName]]
  }
}
corr_slice_report after

set file [open $results/eco_swaps.txt w]
foreach swap $swaps {
  puts $file $swap
}
close $file
utl::info FLW 955 "eco: [llength $swaps] swaps listed"
