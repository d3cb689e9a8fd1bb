read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set results $::env(CORR_SLICE_ECO_RESULTS)

set file [open $results/eco_swaps.txt]
set count 0
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: no instance $name or master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "eco: $master_name does not fit the footprint of $name"
  }
  $inst swapMaster $master
  incr count
}
close $file
puts "eco: $count swaps applied"

# the register files' V4 landings, one row each, so that the top reads no
# 0.096 um M4 patch where the memories' cells are empty
source [file join [file dirname [info script]] corr_slice_landing_vias.tcl]
corr_slice_split_landing_vias $block

write_db $results/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $results/6_1_fill.sdc
