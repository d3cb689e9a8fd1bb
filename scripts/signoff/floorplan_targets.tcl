read_db $::env(CHECK_DB)
if {$::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%.4f %.4f %.4f %.4f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts "die [box_um [$block getDieArea]]"
puts "core [box_um [$block getCoreArea]]"

# placed area by kind, in square microns
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[string match DECAP* $name]} {
    set kind decap
  } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name]} {
    set kind fill
  } else {
    set kind cell
  }
  if {![$inst isPlaced]} {
    puts "unplaced [$inst getName]"
  }
  dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] : 0.0}]
  dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
dict for {kind area} $areas {
  puts "area $kind [format %.4f $area]"
}

# partitions at the top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "corr_slice"} {
    puts "partition [regsub -all {\s} [$inst getName] _] [$inst getOrient] [box_um [$inst getBBox]]"
  }
}
