source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(CORR_SLICE_ECO_RESULTS)
read_db $results/eco_edited.odb
set block [ord::get_db_block]

# a session of its own, without the global router, which has no routes of
# this database; the few nets without wires find their way unguided.
# A fresh pin access may find no access point on a pin of an untouched net
# next to a new cell: that net is routed again as well
set arguments [list -output_drc $results/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
for {set round 1} {1} {incr round} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$arguments} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  if {$round == 5 || ![regexp {Pin (\S+)/(\S+) does not have access point} $output -> inst_name pin_name]} {
    error $message
  }
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  utl::warn FLW 952 "eco: no access point on $inst_name/$pin_name, routing [$net getName] again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

filler_placement $::env(FILL_CELLS)
source [file join $::env(CORR_SLICE_HOOKS) corr_slice_global_connect.tcl]
check_placement
write_db $results/5_route.odb
exec cp $results/eco_edited.sdc $results/5_route.sdc
