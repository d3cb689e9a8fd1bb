source $::env(EFATE_CORR_HOOKS)/top_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [top_block_plan]
lassign [dict get $plan die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $plan rows] bottom_y top_y
set height [dict get $plan height]
set spine_y0 [dict get $plan spine_y0]
set spine_y1 [dict get $plan spine_y1]
set spine_center [dict get $plan spine_center]

# bus data bits: one M6 track each over the partition rows, clear of the M6
# straps and of the tracks next to the spine, with the input on the west
# edge and the output on the east edge at the same height, so that each bit
# runs straight across. The valid bits go with the other ports by the
# spine, next to the stage clock gates that they enable.
set spine_clearance 10.0
set edge_clearance 2.0
lassign [dict get $::top_straps M6] strap_width strap_pitch
lassign [top_strap_start $plan M6] net strap_start
set strap_clearance [expr {$strap_width / 2.0 + 0.1}]

set tracks {}
foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridY] {
  set y [expr {double($y) / $dbu}]
  set lower [expr {$y > $bottom_y + $edge_clearance && $y < $spine_y0 - $spine_clearance}]
  set upper [expr {$y > $spine_y1 + $spine_clearance && $y < $top_y + $height - $edge_clearance}]
  set strap [expr {fmod($y - $strap_start, $strap_pitch / 2.0)}]
  set clear [expr {$strap > $strap_clearance && $strap < $strap_pitch / 2.0 - $strap_clearance}]
  if {($lower || $upper) && $clear} {
    lappend tracks $y
  }
}

set bits {}
for {set bit 0} {$bit < 576} {incr bit} {
  lappend bits "data\[$bit\]"
}
set step [expr {double([llength $tracks] - 1) / ([llength $bits] - 1)}]
set pin_length 0.4
set bit_y [dict create]
set index 0
foreach bit $bits {
  set y [lindex $tracks [expr {round($index * $step)}]]
  dict set bit_y $bit $y
  place_pin -pin_name cube_in_$bit -layer M6 -pin_size [list $pin_length 0.032] \
    -location [list [expr {$die_x0 + $pin_length / 2}] $y]
  place_pin -pin_name cube_out_$bit -layer M6 -pin_size [list $pin_length 0.032] \
    -location [list [expr {$die_x1 - $pin_length / 2}] $y]
  incr index
}
puts [format "bus pins on %d of %d free M6 tracks, %.3f um apart on average" \
  [llength $bits] [llength $tracks] [expr {$step * 0.064}]]

# bus stages: each stage's flops are the sinks of its clock gate, and each
# flop's bit follows from the port or flop that feeds it. The three flops of
# a bit stand on the row of its pins, in the west strip, the middle channel
# and the east strip, two columns to a stage so that neighbouring bits never
# share a site. They stay fixed there; the columns leave room for a flop that
# repair sizes up.
proc top_source {iterm} {
  set net [$iterm getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        return $inst
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return [top_source $input]
        }
      }
    }
  }
  return ""
}

set stage_flops [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^cube_bus/stage\[([0-2])\]\.} $name -> stage] &&
      [string match ICG* [[$inst getMaster] getName]]} {
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        dict lappend stage_flops $stage [$iterm getInst]
      }
    }
  }
}

set bit_of [dict create]
foreach stage {0 1 2} {
  foreach flop [dict get $stage_flops $stage] {
    set source [top_source [$flop findITerm D]]
    if {$stage == 0} {
      dict set bit_of $flop [string map {cube_in_ {}} $source]
    } else {
      dict set bit_of $flop [dict get $bit_of $source]
    }
  }
}

set flop_width [expr {double([[[lindex [dict get $stage_flops 0] 0] getMaster] getWidth]) / $dbu}]
set column_pitch [expr {$flop_width + 4 * $::top_site_width}]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
set site $::top_site_width
set columns [dict create \
  0 [expr {$core_x0 + [top_snap $::top_port_band $site ceil]}] \
  1 [expr {$core_x0 + [top_snap [expr {([dict get $plan middle_x0] + [dict get $plan middle_x1] - $column_pitch - $flop_width) / 2.0 - $core_x0}] $site]}] \
  2 [expr {$core_x0 + [top_snap [expr {$core_x1 - $::top_port_band - $column_pitch - $flop_width - $core_x0}] $site floor]}]]

set orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict for {stage x} $columns {
    set x [expr {round($x * $dbu)}]
    if {$x >= [$box xMin] && $x + round(($column_pitch + $flop_width) * $dbu) <= [$box xMax]} {
      dict set orients $stage [$box yMin] [$row getOrient]
    }
  }
}

set placed 0
dict for {stage flops} $stage_flops {
  foreach flop $flops {
    set bit [dict get $bit_of $flop]
    regexp {\[([0-9]+)\]} $bit -> index
    set y [expr {round(($core_y0 + [top_snap [expr {[dict get $bit_y $bit] - $core_y0}] $::top_row_height floor]) * $dbu)}]
    set x [expr {round(([dict get $columns $stage] + ($index % 2) * $column_pitch) * $dbu)}]
    if {![dict exists $orients $stage $y]} {
      error "no row for bus bit $bit of stage $stage at [expr {$y / double($dbu)}]"
    }
    $flop setOrient [dict get $orients $stage $y]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    incr placed
  }
}
puts "bus flops placed on the rows of their pins: $placed"

# each stage's clock gate, valid flop and reset synchronizer stand in the
# spine at the stage's columns: the gate's clock runs a whole stage tree
# ahead of its flops, so its enable logic has to be near, and the valid
# flop and the synchronizer feed it
set spine_y [expr {round(($core_y0 + [top_snap [expr {$spine_center - $core_y0}] $::top_row_height floor]) * $dbu)}]
set row_step [expr {round($::top_row_height * $dbu)}]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^cube_bus/stage\[([0-2])\]\.} $name -> stage] && [string match ICG* [[$inst getMaster] getName]]} {
    set y [expr {$spine_y + 2 * $row_step}]
  } elseif {[regexp {^cube_bus/stage_valid\[([0-2])\]} $name -> stage]} {
    set y [expr {$spine_y + 5 * $row_step}]
  } elseif {[regexp {^cube_bus/stage\[([0-2])\]\.reset_sync/(first_stage|synchronized)} $name -> stage flop] &&
            [string match DFF* [[$inst getMaster] getName]]} {
    set y [expr {$spine_y + ($flop eq "first_stage" ? 8 : 11) * $row_step}]
  } else {
    continue
  }
  set x [expr {round([dict get $columns $stage] * $dbu)}]
  set found 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      set found 1
      break
    }
  }
  if {!$found} {
    error "no row in the spine for $name"
  }
}

# the core clock enters on the spine's centre line, which carries its trunk
place_pin -pin_name core_clk -layer M4 -pin_size [list $pin_length 0.024] \
  -location [list [expr {$die_x0 + $pin_length / 2}] $spine_center] -force_to_die_boundary

# the other ports in a band about the spine, west or east
set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [string match cube_*_data* $name] || $name eq "core_clk"} {
    continue
  }
  if {[regexp {^(res_|scan_out|cube_out)} $name]} {
    lappend east $name
  } else {
    lappend west $name
  }
}
set band 60.0
set_io_pin_constraint -region [format "left:%.3f-%.3f" \
  [expr {$spine_center - $band}] [expr {$spine_center + $band}]] -pin_names $west
set_io_pin_constraint -region [format "right:%.3f-%.3f" \
  [expr {$spine_center - $band / 2}] [expr {$spine_center + $band / 2}]] -pin_names $east
