# one flop of chain 1 taken off the chain and fed from scan_in[1]
set block [ord::get_db_block]
set scan_in [[$block findBTerm {scan_in[1]}] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flop [lindex $flops [expr {[llength $flops] / 2}]]
[$flop findITerm SI] connect $scan_in
