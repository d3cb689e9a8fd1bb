# an output port irq on M4, four tracks above axi_rdata[0], with its shape
set block [ord::get_db_block]
set model [lindex [[lindex [[$block findBTerm {axi_rdata[0]}] getBPins] 0] getBoxes] 0]
set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set net [odb::dbNet_create $block irq]
set bterm [odb::dbBTerm_create $net irq]
$bterm setIoType OUTPUT
$bterm setSigType SIGNAL
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [$model getTechLayer] [$model xMin] [expr {[$model yMin] + 4 * $pitch}] \
  [$model xMax] [expr {[$model yMax] + 4 * $pitch}]
$bpin setPlacementStatus PLACED
