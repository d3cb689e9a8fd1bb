source $::env(KIT_HOOKS)/kit_eco_lib.tcl
source $::env(KIT_HOOKS)/route_stuck.tcl
set folder $::env(KIT_FOLDER)
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/kit_3_clock.odb
set block [ord::get_db_block]

# the changed nets lose their wires, and the global route draws guides for
# every net without wires while the others keep theirs
proc kit_release {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc kit_unrouted {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1 &&
        [$net getWire] eq "NULL"} {
      lappend unrouted $net
    }
  }
  return $unrouted
}

set touched {}
foreach name [kit_read_list $folder/changed_nets.txt] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend touched $net
  }
}
set touched [lsort -unique [concat $touched [kit_unrouted]]]
utl::info FLW 970 "kit: [llength $touched] nets routed again"

if {[llength $touched]} {
  source $::env(FASTROUTE_TCL)
  if {[info exists ::env(KIT_PRE_ROUTE_TCL)] && $::env(KIT_PRE_ROUTE_TCL) ne ""} {
    source $::env(KIT_PRE_ROUTE_TCL)
  }
  kit_release $touched

  # a pin can lose its access point next to a moved cell, on a net that
  # was not changed (DRT-1231): that net's wires go too, and both routes
  # run again
  set arguments [list -output_drc $::env(REPORTS_DIR)/kit_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
  # a top routes over its partitions as over core cells, as its own global
  # route step does
  set cores [lmap name [expr {[info exists ::env(KIT_ROUTE_AS_CORE)] ? $::env(KIT_ROUTE_AS_CORE) : {}}] {
    [ord::get_db] findMaster $name}]
  for {set attempt 1} {1} {incr attempt} {
    foreach master $cores {
      $master setType CORE
    }
    global_route -congestion_report_file $::env(REPORTS_DIR)/kit_congestion.rpt -verbose
    foreach master $cores {
      $master setType BLOCK
    }
    if {![catch {detailed_route {*}$arguments} message]} break
    set stuck [route_stuck_nets $message]
    if {$attempt == 3 || ![llength $stuck]} {
      error "kit: detailed route stopped: $message"
    }
    utl::warn FLW 971 "kit: detailed route stopped, [llength $stuck] nets of the cells named in its error routed again"
    kit_release $stuck
  }
}

# every signal net with two pins or more has wires
set unrouted [kit_unrouted]
if {[llength $unrouted]} {
  utl::error FLW 972 "kit: [llength $unrouted] nets without wires, first [[lindex $unrouted 0] getName]"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(KIT_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
