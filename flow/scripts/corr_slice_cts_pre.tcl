# the tree runs on M4 and M5, whose resistance is well under the
# platform's estimate for clock wires
set_wire_rc -clock -layer M5

# the committed SDC, with its slew limit on the clock path
source [file join $::env(CORR_SLICE_CONSTRAINTS) corr_slice_flow.sdc]

# the memories join the register tree once it is built: left on the root,
# the tree builder gives them a macro tree of their own that arrives far
# ahead of the flops
set block [ord::get_db_block]
set clock_root [[$block findBTerm core_clk] getNet]
set ::corr_slice_macro_clock_pins {}
foreach iterm [$clock_root getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend ::corr_slice_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
utl::info FLW 931 "cts: [llength $::corr_slice_macro_clock_pins] macro clock pins held off the tree"
