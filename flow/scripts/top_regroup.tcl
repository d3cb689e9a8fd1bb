# repair and port buffers join no group, and the legalizer would move those
# inside a fence out of it: let each join the fence it was placed in
set block [ord::get_db_block]

set fences {}
foreach region [$block getRegions] {
  set groups [$region getGroups]
  if {[llength $groups] == 1} {
    lappend fences [list [$region getBoundaries] [lindex $groups 0]]
  }
}

proc top_box_distance {box x y} {
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  return [expr {hypot($dx, $dy)}]
}

set partitions {}
set free {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  } elseif {[$inst getGroup] eq "NULL" && ![$inst isFixed]} {
    lappend free $inst
  }
}

set joined 0
set over {}
foreach inst $free {
  lassign [$inst getLocation] x y
  foreach fence $fences {
    lassign $fence boxes group
    foreach box $boxes {
      if {[top_box_distance $box $x $y] == 0} {
        $group addInst $inst
        incr joined
        break
      }
    }
    if {[$inst getGroup] ne "NULL"} {
      break
    }
  }
  if {[$inst getGroup] eq "NULL"} {
    foreach box $partitions {
      if {[top_box_distance $box $x $y] == 0} {
        lappend over $inst
        break
      }
    }
  }
}

# a repair buffer over a partition joins the nearest fence of a cell on its
# nets if that fence is near, so that the legalizer puts it beside its
# driver or load instead of far off in a channel; chains take a few passes
set reach [expr {40 * [$block getDbUnitsPerMicron]}]
set moved 0
for {set pass 0} {$pass < 4} {incr pass} {
  set remaining {}
  foreach inst $over {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance $reach
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if {$group eq "NULL"} {
          continue
        }
        foreach box [[$group getRegion] getBoundaries] {
          set distance [top_box_distance $box $x $y]
          if {$distance < $best_distance} {
            set best $group
            set best_distance $distance
          }
        }
      }
    }
    if {$best ne ""} {
      $best addInst $inst
      incr moved
    } else {
      lappend remaining $inst
    }
  }
  set over $remaining
}
puts "regroup: $joined cells joined the fence they were placed in, $moved over a\
  partition joined a fence nearby, [llength $over] over a partition stay free"
