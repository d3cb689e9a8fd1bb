# the new cells added, and every sixtieth released cell with an RVT or LVT
# twin swapped to it, about 1.5% of the cells
source [file join [file dirname [info script]] irq_share_added.tcl]
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *irq_* [$inst getName]]} continue
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} continue
  if {[incr index] % 60} continue
  set twin [$db findMaster $stem[expr {$flavour eq "R" ? "L" : "R"}]]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
