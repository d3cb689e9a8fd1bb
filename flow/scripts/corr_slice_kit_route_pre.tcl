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
  foreach net [kit_rerouted_nets] {
    kit_upper_guides $net
  }
}

# The code_block[7] input runs 130 um from its M5 pin at the north edge
# down to its buffer wire4547 at y = 60 um, and the closure routed it on M3
# in the west strip (36 ohm/um). With the kit update's wire capacitance its
# slew at the buffer reads 0.3296 ns at SS against 0.32. A buffer at the pin
# needs a new net, which the ECO's router left shorted in three runs; the
# net is routed again on M5 instead (19 ohm/um), straight down the free M5
# tracks west of the first supply straps, with its pins reached by a via
# stack at the buffer. M5 lies over the memories' obstructions, which end
# at M4.
set ::kit_upper_nets {code_block[7]}
set ::kit_upper_layer M5

proc kit_rerouted_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $::kit_upper_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 973 "kit: no net $name to route on $::kit_upper_layer"
    }
    lappend nets $net
  }
  return $nets
}

# the gcell that holds a point, as {x0 y0 x1 y1}
proc kit_gcell {x y} {
  set grid [[ord::get_db_block] getGCellGrid]
  set box {}
  foreach value [list $x $y] lines [list [$grid getGridX] [$grid getGridY]] \
      end [list [[[ord::get_db_block] getDieArea] xMax] [[[ord::get_db_block] getDieArea] yMax]] {
    set low [lindex $lines 0]
    set high $end
    foreach line $lines {
      if {$line <= $value} {
        set low $line
      } else {
        set high $line
        break
      }
    }
    lappend box $low $high
  }
  lassign $box x0 x1 y0 y1
  return [list $x0 $y0 $x1 $y1]
}

# the guides of a two-pin net whose port pin is on the upper layer and whose
# other pin lies in the same or the next gcell column: a via stack at the
# cell pin, a column on the upper layer up to the port's gcell, one gcell
# wider to the west, and the port's gcell
proc kit_upper_guides {net} {
  set tech [ord::get_db_tech]
  set upper [$tech findLayer $::kit_upper_layer]
  if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    utl::error FLW 974 "kit: [$net getName] is not a net from one port to one pin"
  }
  set bterm [lindex [$net getBTerms] 0]
  set bbox [$bterm getBBox]
  set port [kit_gcell [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $::kit_upper_layer} {
        utl::error FLW 975 "kit: [$net getName]'s port is not on $::kit_upper_layer"
      }
    }
  }
  set iterm [lindex [$net getITerms] 0]
  lassign [$iterm getAvgXY] found x y
  set cell [kit_gcell $x $y]
  set pin_layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set column_width [expr {[lindex $cell 2] - [lindex $cell 0]}]
  if {abs([lindex $port 0] - [lindex $cell 0]) > $column_width} {
    utl::error FLW 976 "kit: [$net getName]'s pins lie more than a gcell column apart"
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  # the stack at the cell pin, each layer joined to the next
  for {set level [$pin_layer getRoutingLevel]} {$level < [$upper getRoutingLevel]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set box [odb::new_Rect {*}$cell]
    set guide [odb::dbGuide_create $net $layer [$tech findRoutingLayer [expr {$level + 1}]] $box 0]
    if {$layer eq $pin_layer} {
      $guide setIsConnectedToTerm 1
    }
  }
  set x0 [expr {max(0, min([lindex $port 0], [lindex $cell 0]) - $column_width)}]
  set x1 [expr {max([lindex $port 2], [lindex $cell 2])}]
  odb::dbGuide_create $net $upper $upper [odb::new_Rect $x0 [lindex $cell 1] $x1 [lindex $port 1]] 0
  set guide [odb::dbGuide_create $net $upper $upper [odb::new_Rect {*}$port] 0]
  $guide setIsConnectedToTerm 1
  utl::info FLW 977 "kit: [$net getName] guided on $::kit_upper_layer from ($x0 [lindex $cell 1]) to ($x1 [lindex $port 3])"
}
