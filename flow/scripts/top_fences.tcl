source $::env(EFATE_CORR_HOOKS)/top_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [top_block_plan]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
set spine_y0 [dict get $plan spine_y0]
set spine_y1 [dict get $plan spine_y1]
set spine_center [dict get $plan spine_center]

# units by instance name; the first pattern that matches a cell decides.
# Each reset synchronizer stands with the unit it serves (the readout's in
# the east band, the clock generator's in the west strip), since one that
# served both had its release cross the die at 357 ps over the period; the
# bus stages and their synchronizers are placed with the bus pins. The west
# strip is one fence: the register file's settings (the 1,024-bit code and
# the pass parameters, about 2,200 bits) feed the code generator's and the
# sequencer's selects, and in a fence of their own those selects drew every
# bit into a band about the spine's centre line, which overflowed the
# strip's vertical tracks at global route. In one fence the placer puts each
# select stage by the settings that it reads.
set units {
  readout {{^map_readout/}}
  west {{^clock_reset/} {^sequencer/} {^code_generator/} {^register_file/} {^axi_lite_slave/}}
  midpoint {{^broadcast_pipeline/}}
}

set members [dict map {unit patterns} $units { list }]
set areas [dict map {unit patterns} $units { expr 0.0 }]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set unit [top_match_unit $units $name]
  if {$unit ne ""} {
    dict lappend members $unit $inst
    set master [$inst getMaster]
    dict set areas $unit [expr {[dict get $areas $unit] + \
      double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# The map readout's merge of the eight partitions' map data (an AND-OR of
# 8 x 50 bits into 50) goes to the midpoint, beside the stage registers
# that feed it, so that 50 bits travel east to the readout instead of 400:
# with the merge in the readout's band, the 400 return bits and their
# repair buffers filled the spine's east half and overflowed M6 over the
# partitions next to it at global route. The merge is the readout's
# combinational cone from the stage's map registers up to its registers.
proc top_is_register {inst} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}
set merge {}
set front {}
foreach inst [dict get $members midpoint] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^broadcast_pipeline/map_(data|valid)\[} $name] && [top_is_register $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend front [$iterm getNet]
      }
    }
  }
}
set seen [dict create]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [string map {\\ {}} [$inst getName]]
      # the stage's own output inverters lie on the way, in the midpoint
      if {[top_is_register $inst] || [dict exists $seen $name] || \
          !([string match map_readout/* $name] || [string match broadcast_pipeline/* $name])} continue
      dict set seen $name 1
      if {[string match map_readout/* $name]} {
        lappend merge $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set front $next
}
set readout {}
foreach inst [dict get $members readout] {
  if {![dict exists $seen [string map {\\ {}} [$inst getName]]]} {
    lappend readout $inst
  }
}
dict set members readout $readout
dict set members midpoint [concat [dict get $members midpoint] $merge]
set merge_area 0.0
foreach inst $merge {
  set master [$inst getMaster]
  set merge_area [expr {$merge_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
dict set areas readout [expr {[dict get $areas readout] - $merge_area}]
dict set areas midpoint [expr {[dict get $areas midpoint] + $merge_area}]
puts [format "fence: the readout's map merge, %d cells of %.1f um2, joins the midpoint" [llength $merge] $merge_area]

# rows of the strips, inside the partitions' halo and the port bands
set west_x0 [expr {$core_x0 + $::top_port_band}]
set west_x1 [expr {[dict get $plan west_x1] - $::env(MACRO_ROWS_HALO_X)}]
set east_x0 [expr {[dict get $plan east_x0] + $::env(MACRO_ROWS_HALO_X)}]
set east_x1 [expr {$core_x1 - $::top_port_band}]

# the map readout in a band of the east strip about the spine, at the
# placement density
set density $::env(PLACE_DENSITY)
set half [expr {[dict get $areas readout] / ($density * ($east_x1 - $east_x0)) / 2}]
set readout_y0 [expr {$spine_center - $half}]
set readout_y1 [expr {$spine_center + $half}]

# the midpoint stage in the spine about the middle channel
set spine_rows [expr {$spine_y1 - $spine_y0 - 2 * $::env(MACRO_ROWS_HALO_Y)}]
set midpoint_x [expr {([dict get $plan middle_x0] + [dict get $plan middle_x1]) / 2.0}]
set half [expr {max([dict get $areas midpoint] / ($density * $spine_rows),
  [dict get $plan middle_x1] - [dict get $plan middle_x0]) / 2.0}]

set boxes [dict create \
  readout [list [list $east_x0 $readout_y0 $east_x1 $readout_y1]] \
  west [list [list $west_x0 $core_y0 $west_x1 $core_y1]] \
  midpoint [list [list [expr {$midpoint_x - $half}] $spine_y0 \
    [expr {$midpoint_x + $half}] $spine_y1]]]

# fences on the site and row grid: the units stay inside, and OpenROAD keeps
# every other cell out
dict for {unit regions} $boxes {
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  set box_area 0.0
  foreach box $regions {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$core_x0 + [top_snap [expr {$x0 - $core_x0}] $::top_site_width ceil]}]
    set x1 [expr {$core_x0 + [top_snap [expr {$x1 - $core_x0}] $::top_site_width floor]}]
    set y0 [expr {$core_y0 + [top_snap [expr {$y0 - $core_y0}] $::top_row_height ceil]}]
    set y1 [expr {$core_y0 + [top_snap [expr {$y1 - $core_y0}] $::top_row_height floor]}]
    lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set box_area [expr {$box_area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  }
  set group [odb::dbGroup_create $region $unit]
  foreach inst [dict get $members $unit] {
    $group addInst $inst
  }
  set area [dict get $areas $unit]
  puts [format "fence %-9s %5d cells %7.1f um2 in %7.1f um2 (%.0f%%)" $unit \
    [llength [dict get $members $unit]] $area $box_area [expr {100 * $area / $box_area}]]
}
