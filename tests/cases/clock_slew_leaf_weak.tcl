# the leaf buffer that clocks the ERRORS flop of bit 0 swapped to an RVT x2
set block [ord::get_db_block]
set net [[[$block findInst {register_file/errors\[0\]$_SDFF_PN0_}] findITerm CLK] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    [$iterm getInst] swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  }
}
