# The register files' supply bars are M4 stripes 0.096 um high. Where a
# widened M5 strap of 0.216 um crosses one, pdngen joins them with two rows
# of 0.216 um bar cuts whose M4 enclosure fills the whole bar height. Read
# alone, as at the top where the memories' cells are empty, that 0.096 um
# patch has the vertical width that the kit's rule M4.W.3 forbids (an even
# multiple of the 24 nm minimum). Each such via is split here into two vias
# of one row at the same cut positions, so the cuts, and with them the
# resistance, stay as pdngen drew them, and each M4 patch is one 24 nm row.
# Sourced on the routed partition ahead of its GDS; it touches only the
# special nets' vias.
proc corr_slice_split_landing_vias {block} {
  set two_rows ""
  set one_row ""
  foreach via [$block getVias] {
    set name [$via getName]
    if {[string match via4_5_216_96_2_1_* $name]} {
      set two_rows $via
    }
  }
  if {$two_rows eq ""} {
    puts "landing vias: no two-row V4 landing in the grid"
    return 0
  }
  set params [$two_rows getViaParams]
  if {[$params getNumCutRows] != 2 || [$params getNumCutCols] != 1} {
    error "landing vias: [$two_rows getName] is not two rows of one cut"
  }
  # the cut centres of the two rows, from the via's own V4 boxes
  set offsets {}
  foreach box [$two_rows getBoxes] {
    if {[[$box getTechLayer] getName] eq "V4"} {
      lappend offsets [expr {([$box yMin] + [$box yMax]) / 2}]
      set cut_height [expr {[$box yMax] - [$box yMin]}]
      set cut_width [expr {[$box xMax] - [$box xMin]}]
    }
  }
  if {[llength $offsets] != 2} {
    error "landing vias: [$two_rows getName] has [llength $offsets] cuts"
  }
  # one row of the same cut, its generate rule and zero enclosure
  set one_name [string map {_96_2_1_ _24_1_1_} [$two_rows getName]]
  set one_row [$block findVia $one_name]
  if {$one_row eq "NULL"} {
    set one_row [odb::dbVia_create $block $one_name]
    set one [$two_rows getViaParams]
    $one setNumCutRows 1
    $one setNumCutCols 1
    $one setXBottomEnclosure 0
    $one setYBottomEnclosure 0
    $one setXTopEnclosure 0
    $one setYTopEnclosure 0
    $one_row setViaGenerateRule [$two_rows getViaGenerateRule]
    $one_row setViaParams $one
  }
  foreach box [$one_row getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {[$box yMax] - [$box yMin] != $cut_height || [$box xMax] - [$box xMin] != $cut_width} {
      error "landing vias: $one_name draws $layer at [$box getBox] instead of one cut"
    }
  }
  set split 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      set old {}
      foreach box [$wire getWires] {
        if {[$box isVia] && [$box getBlockVia] eq $two_rows} {
          lappend old $box
        }
      }
      foreach box $old {
        lassign [$box getViaXY] x y
        set type [$box getWireShapeType]
        foreach offset $offsets {
          odb::dbSBox_create $wire $one_row $x [expr {$y + $offset}] $type
        }
        odb::dbSBox_destroy $box
        incr split
      }
    }
  }
  set left 0
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] && [$box getBlockVia] eq $two_rows} {
          incr left
        }
      }
    }
  }
  if {$left != 0} {
    error "landing vias: $left two-row landings left after the split"
  }
  puts "landing vias: $split two-row V4 landings split into [expr {2 * $split}] one-row vias ($one_name)"
  return $split
}
