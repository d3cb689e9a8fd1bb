source $::env(EFATE_CORR_HOOKS)/top_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the eight partitions, in slice order
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "corr_slice"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 8} {
  error "expected 8 instances of corr_slice, found [llength $partitions]"
}

set plan [top_block_plan]

# slices 0 to 3 in the bottom row, 4 to 7 mirrored above the spine, so that
# both rows turn their pin edge to it
set index 0
foreach name $partitions {
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  set x [lindex [dict get $plan columns] $column]
  set y [lindex [dict get $plan rows] $row]
  set orientation [expr {$row == 0 ? "R0" : "MX"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "partition %s at %.3f %.3f %s" $name \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orientation]
  incr index
}
