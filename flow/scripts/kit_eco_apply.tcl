source $::env(KIT_HOOKS)/kit_eco_lib.tcl
set folder $::env(KIT_FOLDER)
if {![file exists $folder/repair_changes.txt]} {
  utl::info FLW 976 "kit: the repair session wrote its own database"
  exit
}
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/kit_1_replace.odb
set block [ord::get_db_block]
set db [ord::get_db]
set pins [kit_pins]
set changes [kit_read_list $folder/repair_changes.txt]

# the repair's places were legal with the fill taken out, which the route
# step puts back
set moved 0
foreach change $changes {
  lassign $change name master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
    utl::error FLW 977 "kit: no instance $name or master $master"
  }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient ||
      [[$inst getMaster] getWidth] != [[$db findMaster $master] getWidth]} {
    incr moved
  }
}
if {$moved} {
  remove_fillers
}
foreach change $changes {
  lassign $change name master x y orient
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [$db findMaster $master]
  }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    set status [$inst getPlacementStatus]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
}
check_placement -verbose
utl::info FLW 978 "kit: [llength $changes] repair changes applied, $moved cells resized or moved"

set touched [lsort -unique [concat [kit_touched $pins] [kit_read_list $folder/replace_nets.txt]]]
kit_write_list $folder/changed_nets.txt $touched
utl::info FLW 966 "kit: [llength $touched] nets changed since the start"
write_db $::env(RESULTS_DIR)/kit_2_repair.odb
