# the strips between the partition's die and core hold no cell. The ECO's
# global route took a new long net up the west strip beside an unchanged
# one, and the detailed router left 20 M3 shorts between them, also after
# two rounds with fresh guides for both. Obstructions on M2 to M4 keep new
# guides out of the strips during each global route, and go again before
# the detailed route, whose older wires there they would short; the pins
# are on M5
proc kit_before_global_route {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set strips [list \
    [list [$die xMin] [$die yMin] [$core xMin] [$die yMax]] \
    [list [$core xMax] [$die yMin] [$die xMax] [$die yMax]] \
    [list [$die xMin] [$die yMin] [$die xMax] [$core yMin]] \
    [list [$die xMin] [$core yMax] [$die xMax] [$die yMax]]]
  set ::kit_strip_obstructions {}
  foreach strip $strips {
    foreach layer {M2 M3 M4} {
      lappend ::kit_strip_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$strip]
    }
  }
}

proc kit_after_global_route {} {
  foreach obstruction $::kit_strip_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set ::kit_strip_obstructions {}
}
