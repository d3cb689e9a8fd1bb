# the first via of the first supply net's special wires taken out
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        odb::dbSBox_destroy $shape
        return
      }
    }
  }
}
