# a chip buffer unmirrored, a pin moved to the south edge and a chain cut short
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *buffer* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

set bpin [lindex [[$block findBTerm pass_done] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 20000 0 [expr {20000 + $width}] $height

set scan_in [[$block findBTerm {scan_in[0]}] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne $scan_in} {
    [$inst findITerm SI] connect $scan_in
    break
  }
}
