# the second partition of the bottom row moved 5 um east
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "partition\[1\].slice"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 5 * $dbu}] $y
  }
}
