# the first memory moved by one placement site
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
    $inst setPlacementStatus FIRM
    break
  }
}
