read_db $::env(CHECK_DB)
if {$::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set out [open $::env(CHECK_DUMP) w]

proc box {shape} {
  return "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
}

puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"

# instances by kind, with master, place, orientation and status
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || [$master isPad]} {
    set kind macro
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[string match DECAP* [$master getName]]} {
    set kind decap
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
    set kind fill
  } else {
    set kind cell
  }
  puts $out [list inst $kind [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

# ports and their shapes
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out [list port [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}] [$bterm getIoType]]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts $out [list pin [$bterm getName] [[$shape getTechLayer] getName] {*}[box $shape]]
    }
  }
}

# wires and vias of the special nets
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [[$shape getTechVia] getName] : [[$shape getBlockVia] getName]}]
        puts $out [list special [$net getName] via $via {*}[box $shape]]
      } else {
        puts $out [list special [$net getName] [[$shape getTechLayer] getName] [$shape getWireShapeType] {*}[box $shape]]
      }
    }
  }
}
close $out
puts "dumped [$block getName]"
