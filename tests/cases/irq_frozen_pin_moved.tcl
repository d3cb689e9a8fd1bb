# the interrupt port added, and the pin of axi_rdata[0] moved two tracks down
source [file join [file dirname [info script]] irq_port_added.tcl]
set bterm [$block findBTerm {axi_rdata[0]}]
set old [lindex [$bterm getBPins] 0]
set box [lindex [$old getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
set status [$old getPlacementStatus]
odb::dbBPin_destroy $old
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x0 [expr {$y0 - 2 * $pitch}] $x1 [expr {$y1 - 2 * $pitch}]
$bpin setPlacementStatus $status
