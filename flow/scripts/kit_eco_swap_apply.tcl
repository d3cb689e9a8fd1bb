# the routed ECO's threshold-voltage swaps (kit_eco_swap.tcl) applied to
# the routed database, which keeps its wires: each twin has the footprint
# and pins of the cell that it replaces
source $::env(KIT_HOOKS)/kit_eco_lib.tcl
set folder $::env(KIT_FOLDER)
read_db $::env(RESULTS_DIR)/kit_4_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
if {![file exists $folder/routed_swaps.txt]} {
  utl::error FLW 950 "kit: no list of routed swaps in $folder"
}
set count 0
foreach line [kit_read_list $folder/routed_swaps.txt] {
  lassign $line name master
  set inst [$block findInst $name]
  set new [$db findMaster $master]
  if {$inst eq "NULL" || $new eq "NULL"} {
    utl::error FLW 950 "kit: no instance $name or master $master"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    utl::error FLW 950 "kit: $master does not fit the footprint of $name"
  }
  $inst swapMaster $new
  incr count
}
utl::info FLW 945 "kit: $count routed swaps applied"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
