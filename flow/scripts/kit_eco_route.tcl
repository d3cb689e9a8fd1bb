source $::env(KIT_HOOKS)/kit_eco_lib.tcl
source $::env(KIT_HOOKS)/route_stuck.tcl
set folder $::env(KIT_FOLDER)
source $::env(SCRIPTS_DIR)/util.tcl
# the first route starts from the clock step and routes the nets that the
# sessions before it changed; a second one may follow the hold step
proc kit_env {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
read_db $::env(RESULTS_DIR)/[kit_env KIT_ROUTE_FROM kit_3_clock].odb
set block [ord::get_db_block]

# the changed nets lose their wires, and the global route draws guides for
# every net without wires while the others keep theirs. The nets that lost
# their wires are remembered
set ::kit_routed [dict create]
proc kit_release {nets} {
  foreach net $nets {
    dict set ::kit_routed [$net getName] 1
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
foreach name [kit_read_list $folder/[kit_env KIT_ROUTE_LIST changed_nets.txt]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend touched $net
  }
}
# a level's hook may name nets that lose their wires and are routed again
# on guides of its own
source $::env(FASTROUTE_TCL)
if {[info exists ::env(KIT_PRE_ROUTE_TCL)] && $::env(KIT_PRE_ROUTE_TCL) ne ""} {
  source $::env(KIT_PRE_ROUTE_TCL)
}
if {[llength [info procs kit_rerouted_nets]] && [kit_env KIT_ROUTE_HOOK_NETS 1]} {
  set touched [concat $touched [kit_rerouted_nets]]
}
set touched [lsort -unique [concat $touched [kit_unrouted]]]
utl::info FLW 970 "kit: [llength $touched] nets routed again"

# a pin can lose its access point next to a moved cell, on a net that was
# not changed (DRT-1231): that net's wires go too, and both routes run again.
# A top routes over its partitions as over core cells, as its own global
# route step does
proc kit_route {report} {
  set arguments [list -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
  set cores [lmap name [expr {[info exists ::env(KIT_ROUTE_AS_CORE)] ? $::env(KIT_ROUTE_AS_CORE) : {}}] {
    [ord::get_db] findMaster $name}]
  for {set attempt 1} {1} {incr attempt} {
    foreach master $cores {
      $master setType CORE
    }
    if {[llength [info procs kit_before_global_route]]} {
      kit_before_global_route
    }
    global_route -congestion_report_file $::env(REPORTS_DIR)/kit_congestion.rpt -verbose
    if {[llength [info procs kit_after_global_route]]} {
      kit_after_global_route
    }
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

if {[llength $touched]} {
  kit_release $touched
  set report $::env(REPORTS_DIR)/kit_route_drc.rpt
  kit_route $report

  # markers left after the 64 iterations lie on a few nets: on the
  # partition, 20 M3 shorts between a rerouted long net and an unchanged
  # one. Where a marker names a net that this ECO routed, its signal nets
  # lose their wires and are routed again with fresh guides, for two rounds
  # at most. The router also reports the clock nets' double spacing beside
  # some unchanged clock pins and wires, to the supply rails and to one
  # unchanged signal net (46 on the partition, none in the closure's own
  # route); routed again, such a net kept its marker through two rounds, and
  # a clock net routed again moves the tree's arrivals. Markers between
  # nets that the ECO did not route are therefore listed and left as the
  # start has them. The kit's rules ask for single spacing there, which
  # sign-off's drc judges
  for {set round 1} {1} {incr round} {
    set nets {}
    foreach {marker} [route_markers $report] {
      set ours 0
      foreach net $marker {
        if {[dict exists $::kit_routed [$net getName]]} {
          set ours 1
        }
      }
      if {!$ours} continue
      foreach net $marker {
        if {[$net getSigType] ne "CLOCK"} {
          lappend nets $net
        }
      }
    }
    set nets [lsort -unique $nets]
    if {![llength $nets]} break
    if {$round == 3} {
      error "kit: [llength $nets] signal nets still with markers after two rounds"
    }
    utl::warn FLW 946 "kit: markers on [llength $nets] signal nets, which are routed again (round $round)"
    kit_release $nets
    set report $::env(REPORTS_DIR)/kit_route_drc_$round.rpt
    kit_route $report
  }
  set left [llength [regexp -all -inline -line {^\s*srcs:} [read [set stream [open $report]]]]]
  close $stream
  if {$left} {
    utl::warn FLW 938 "kit: $left markers left, none on a net that the ECO routed ([file tail $report])"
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
write_db $::env(RESULTS_DIR)/kit_4_route.odb
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(KIT_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
