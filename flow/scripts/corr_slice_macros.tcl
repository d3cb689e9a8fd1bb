set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc corr_slice_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set chip_buffers [corr_slice_macros fakeram_256x64 *buffer*]
set accumulators [corr_slice_macros fakeram_256x64 *]
foreach name $chip_buffers {
  set accumulators [lsearch -all -inline -not -exact $accumulators $name]
}
set register_files [corr_slice_macros fakeregfile_32x46 *]
if {[llength $chip_buffers] != 2 || [llength $accumulators] != 2 || [llength $register_files] != 4} {
  utl::error FLW 901 "expected 2 chip buffers, 2 LTA banks and 4 register files, found\
    [llength $chip_buffers], [llength $accumulators] and [llength $register_files]"
}

set sram [[ord::get_db] findMaster fakeram_256x64]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set rf [[ord::get_db] findMaster fakeregfile_32x46]
set rf_width [expr {[$rf getWidth] / double($dbu)}]
set rf_height [expr {[$rf getHeight] / double($dbu)}]

# srams hang from a strip of rows below the pins. The pairs stand two row
# halos apart: abutting, the upper one's lowest read pin lay 48 nm above the
# lower one's obstruction and 24 nm from its own ground bar, and the router
# left a spacing marker there
set ::corr_slice_north_rows 20
set sram_top [expr {$core_top - $::corr_slice_north_rows * $row_height}]
set sram_gap [expr {2 * $::env(MACRO_ROWS_HALO_Y)}]

# the kit's pins are on the left edge: the west column is mirrored to face east
set y [expr {$sram_top + $sram_gap}]
foreach name $chip_buffers {
  set y [expr {$y - $sram_gap - $sram_height}]
  place_macro -macro_name $name -location [list $core_left $y] -orientation MY
}
set y [expr {$sram_top + $sram_gap}]
foreach name $accumulators {
  set y [expr {$y - $sram_gap - $sram_height}]
  place_macro -macro_name $name -location [list [expr {$core_right - $sram_width}] $y] -orientation R0
}

# register files across the south half, lane 0 at the west, pins facing west
set rf_y [expr {$core_bottom + $core_height / 4 - $rf_height / 2}]
set lane 0
foreach name $register_files {
  set center [expr {$core_left + $core_width * (2 * $lane + 1) / 8.0}]
  place_macro -macro_name $name -location [list [expr {$center - $rf_width / 2}] $rf_y] -orientation R0
  incr lane
}

# the placer fills the pin face and any narrow gap between macros; keep
# global placement out of them but let repair buffers in
set ::corr_slice_pin_face 3.0
set ::corr_slice_channel 10.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    lappend macros $inst
  }
}

proc corr_slice_soft_blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    corr_slice_soft_blockage $x2 $y1 [expr {min($x2 + $::corr_slice_pin_face, $core_right)}] $y2
  } else {
    corr_slice_soft_blockage [expr {max($x1 - $::corr_slice_pin_face, $core_left)}] $y1 $x1 $y2
  }
}

foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax]) / double($dbu)}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax]) / double($dbu)}]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$gap_x > 0 && $gap_x < $::corr_slice_channel && $overlap_y > 0} {
      corr_slice_soft_blockage [expr {min([$a xMax], [$b xMax]) / double($dbu)}] \
        [expr {max([$a yMin], [$b yMin]) / double($dbu)}] \
        [expr {max([$a xMin], [$b xMin]) / double($dbu)}] \
        [expr {min([$a yMax], [$b yMax]) / double($dbu)}]
    }
    if {$gap_y > 0 && $gap_y < $::corr_slice_channel && $overlap_x > 0} {
      corr_slice_soft_blockage [expr {max([$a xMin], [$b xMin]) / double($dbu)}] \
        [expr {min([$a yMax], [$b yMax]) / double($dbu)}] \
        [expr {min([$a xMax], [$b xMax]) / double($dbu)}] \
        [expr {max([$a yMin], [$b yMin]) / double($dbu)}]
    }
  }
}
