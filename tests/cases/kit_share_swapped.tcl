# every tenth standard cell with an RVT or LVT twin swapped to it, about
# 7.5% of the cells
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} continue
  if {[incr index] % 10} continue
  set twin [$db findMaster $stem[expr {$flavour eq "R" ? "L" : "R"}]]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
