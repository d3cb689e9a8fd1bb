source $::env(EFATE_CORR_HOOKS)/top_eco_lib.tcl
source $::env(EFATE_CORR_HOOKS)/route_stuck.tcl
set from $::env(EFATE_CORR_ECO_FROM)
set results $::env(RESULTS_DIR)
read_db $results/$from.odb
set block [ord::get_db_block]

# every session's list holds the nets of the sessions before it
set touched {}
foreach name [top_eco_read_list $results/$from.nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend touched $net
  }
}

# the changed nets lose their wires, and a full global route draws guides
# for every net without wires, the others keeping theirs. An incremental
# round sees only the edits made in its own session, so it left the nets of
# the earlier sessions without a guide
proc top_eco_release {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

source $::env(FASTROUTE_TCL)
source $::env(EFATE_CORR_HOOKS)/top_grt_pre.tcl
top_eco_release $touched
utl::info FLW 994 "eco: [llength $touched] nets routed again"

# a pin can lose its access point next to a new cell, on a net that was not
# changed (DRT-1231): that net's wires go too, and both routes run again
set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt \
  -output_maze $results/maze.log -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
# the partitions are routed as core cells, as in top_global_route.tcl
set partition [[ord::get_db] findMaster corr_slice]
for {set attempt 1} {1} {incr attempt} {
  $partition setType CORE
  global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  $partition setType BLOCK
  if {![catch {detailed_route {*}$arguments} message]} break
  set stuck [route_stuck_nets $message]
  if {$attempt == 3 || ![llength $stuck]} {
    error "eco: detailed route stopped: $message"
  }
  utl::warn FLW 995 "eco: detailed route stopped, [llength $stuck] nets of the cells named in its error routed again"
  top_eco_release $stuck
}

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
top_eco_check_routed

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $results/5_4_eco.odb
