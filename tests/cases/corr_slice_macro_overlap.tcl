# the second LTA bank dropped onto the first
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && ![string match *buffer* [$inst getName]]} {
    lappend banks $inst
  }
}
lassign [[lindex $banks 0] getLocation] x y
[lindex $banks 1] setPlacementStatus PLACED
[lindex $banks 1] setLocation $x [expr {$y + 1000}]
