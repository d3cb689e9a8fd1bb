# the cells of tests/cases/irq_new_cells.txt, placed at the core's corner
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set masters {SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R
  AND2x2_ASAP7_75t_R OR3x1_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set file [open [file join [file dirname [info script]] irq_new_cells.txt]]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names master $masters {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
