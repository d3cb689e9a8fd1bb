source $::env(EFATE_CORR_HOOKS)/top_eco_lib.tcl
source $::env(EFATE_CORR_HOOKS)/route_stuck.tcl
set results $::env(RESULTS_DIR)
read_db $results/5_4_eco.odb
set block [ord::get_db_block]

# the incremental route can end its 64 iterations with markers left, all on
# a few nets (370 on the broadcast nets of the west strip in one run):
# those nets lose their wires and are routed again, with fresh guides
source $::env(FASTROUTE_TCL)
source $::env(EFATE_CORR_HOOKS)/top_grt_pre.tcl
set report $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt
set partition [[ord::get_db] findMaster corr_slice]
for {set round 1} {$round <= 3} {incr round} {
  set nets [route_marker_nets $report]
  if {![llength $nets]} break
  if {$round == 3} {
    error "eco: [llength $nets] nets still with markers after two rounds"
  }
  utl::warn FLW 989 "eco: markers on [llength $nets] nets, which are routed again (round $round)"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set report $::env(REPORTS_DIR)/5_4_eco_drc_route_$round.rpt
  set arguments [list -output_drc $report -droute_end_iter 64 -verbose 1]
  for {set attempt 1} {1} {incr attempt} {
    $partition setType CORE
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    $partition setType BLOCK
    if {![catch {detailed_route {*}$arguments} message]} break
    set stuck [route_stuck_nets $message]
    if {$attempt == 3 || ![llength $stuck]} {
      error "eco: detailed route stopped: $message"
    }
    foreach net $stuck {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_drc_route_antennas.log
top_eco_check_routed
global_connect
write_db $results/5_4_eco.odb
