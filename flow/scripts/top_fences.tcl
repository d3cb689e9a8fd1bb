source $::env(EFATE_CORR_HOOKS)/top_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [top_block_plan]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
set spine_y0 [dict get $plan spine_y0]
set spine_y1 [dict get $plan spine_y1]
set spine_center [dict get $plan spine_center]

# units by instance name; the first pattern that matches a cell decides.
# The core and bus reset synchronizers stand by the east outputs, res_valid
# and cube_out_valid, which they gate within the port budget; the bus stages
# are placed with the bus pins.
set units {
  readout {{^map_readout/} {^clock_reset/core_reset_sync/} {^clock_reset/bus_reset_sync/}}
  control {{^clock_reset/} {^sequencer/} {^code_generator/}}
  registers {{^register_file/} {^axi_lite_slave/}}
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

# rows of the strips, inside the partitions' halo and the port bands
set west_x0 [expr {$core_x0 + $::top_port_band}]
set west_x1 [expr {[dict get $plan west_x1] - $::env(MACRO_ROWS_HALO_X)}]
set east_x0 [expr {[dict get $plan east_x0] + $::env(MACRO_ROWS_HALO_X)}]
set east_x1 [expr {$core_x1 - $::top_port_band}]

# the sequencer, code generator and clock generator in a band of the west
# strip about the spine's centre line, at the placement density; the
# register file and the AXI4-Lite slave fill the strip above and below it
set density $::env(PLACE_DENSITY)
set half [expr {[dict get $areas control] / ($density * ($west_x1 - $west_x0)) / 2}]
set control_y0 [expr {$spine_center - $half}]
set control_y1 [expr {$spine_center + $half}]

# the map readout in a band of the east strip about the spine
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
  control [list [list $west_x0 $control_y0 $west_x1 $control_y1]] \
  registers [list \
    [list $west_x0 $core_y0 $west_x1 $control_y0] \
    [list $west_x0 $control_y1 $west_x1 $core_y1]] \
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
