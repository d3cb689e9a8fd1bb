source $::env(KIT_HOOKS)/kit_eco_lib.tcl
set folder $::env(KIT_FOLDER)
kit_read $::env(RESULTS_DIR)/kit_1_replace.odb
set block [ord::get_db_block]
set replace_nets [kit_read_list $folder/replace_nets.txt]
kit_constraints $folder/start.spef $replace_nets
kit_report replaced
set margin $::env(KIT_SETUP_MARGIN)

set places {}
foreach line [kit_read_list $folder/start_places.txt] {
  dict set places [lindex $line 0] [lrange $line 1 end]
}
set pins [kit_pins]
set session [kit_places]
file delete -force $folder/repair_changes.txt $::env(RESULTS_DIR)/kit_2_repair.odb

# repair of what the ban and the new wire capacitance break, with the
# banned cells barred. The resizer stopped with a segmentation fault while
# the global router was not set up; its incremental round is never closed,
# and a plain session applies the changes (below). A pin swap changes two
# nets, which then need a route: on the partition eight swaps put nets at a
# register file's edge, where the route left M3 shorts, so pins stay
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set footprint [expr {$::env(KIT_KEEP_FOOTPRINTS) ? "-match_cell_footprint" : ""}]
if {$::env(KIT_REPAIR_DESIGN)} {
  repair_design {*}$footprint -verbose
}
repair_timing -setup -setup_margin $margin -sequence $::env(KIT_SETUP_MOVES) {*}$footprint -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(KIT_HOLD_MARGIN) -setup_margin 0 -verbose
kit_report repaired

if {$::env(KIT_KEEP_FOOTPRINTS)} {
  kit_take_back_footprints $session
}

# new and resized cells are placed, every other cell is held where it is
set moving 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $places $name] ||
      [lrange [dict get $places $name] 1 2] ne [list [$master getWidth] [$master getHeight]]} {
    incr moving
  }
}
if {$moving} {
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name] &&
        [lrange [dict get $places $name] 1 5] eq [list [$master getWidth] [$master getHeight] {*}[$inst getLocation] \
          [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
utl::info FLW 965 "kit: $moving new or resized cells placed"
kit_report placed

# the global router's incremental round strips the wires of every net on
# a changed cell, a swapped flop's clock net too, and routed again such
# nets moved the tree's arrivals by up to 21 ps. Swaps, resizes and moves
# therefore go to a list that a plain session applies to the replaced
# database; only new cells make this session write its own
set changes {}
set added 0
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $session $name]} {
    incr added
  } elseif {[list [lindex [dict get $session $name] 0] {*}[lrange [dict get $session $name] 3 5]] ne $now} {
    lappend changes [list $name {*}$now]
  }
}
dict for {name place} $session {
  if {[$block findInst $name] eq "NULL" && ![kit_physical [[ord::get_db] findMaster [lindex $place 0]]]} {
    incr removed
  }
}
if {$added || $removed} {
  utl::warn FLW 974 "kit: the repair added $added and removed $removed cells, so this session writes the database"
  set touched [lsort -unique [concat [kit_touched $pins] $replace_nets]]
  kit_write_list $folder/changed_nets.txt $touched
  utl::info FLW 966 "kit: [llength $touched] nets changed since the start"
  kit_write $::env(RESULTS_DIR)/kit_2_repair.odb
} else {
  kit_write_list $folder/repair_changes.txt $changes
  utl::info FLW 975 "kit: [llength $changes] cells swapped, resized or moved, listed for the plain session"
}
