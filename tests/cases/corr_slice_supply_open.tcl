# one cell and one register file off their supplies
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![info exists cell]} {
    set cell $inst
    [$inst findITerm VDD] disconnect
  }
  if {$master eq "fakeregfile_32x46" && ![info exists register_file]} {
    set register_file $inst
    [$inst findITerm VSS] disconnect
  }
}
