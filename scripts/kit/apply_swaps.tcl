read_db $::env(KIT_DB)
set block [ord::get_db_block]

set file [open $::env(KIT_SWAPS)]
set count 0
foreach line [split [string trim [read $file]] \n] {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "kit: no instance $name or master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "kit: $master_name does not fit the footprint of $name"
  }
  $inst swapMaster $master
  incr count
}
close $file
puts "kit: $count swaps applied"

write_db $::env(KIT_OUTPUT)
