set ::top_west_strip 40.0
set ::top_east_strip 10.0
set ::top_channel 10.0
set ::top_spine 10.0
set ::top_margin 1.08
# rows along the west and east die edges kept clear of the fences, for the
# port buffers, which join no group
set ::top_port_band 1.62
set ::top_site_width 0.054
set ::top_row_height 0.27

# partition origins on a grid common to the placement sites and the M5 tracks
set ::top_macro_step 0.432

# supply straps {width pitch}, the pitch per net with VDD and VSS half a
# pitch apart; the M6 pitch is the landing pitch on the partitions' M5 straps.
# M8 and M9 take the widest straps that the deck allows (2.0 um) at the least
# spacing that it allows between long wires (1.0 um), which gives each rail a
# third of the layer.
set ::top_straps {
  M6 {0.288 9.6}
  M7 {0.544 10.0}
  M8 {2.0 6.0}
  M9 {2.0 6.0}
}

# fine-pitch copper pillars on an 80 um array with 40 um round pads, VDD and
# VSS in a checkerboard, so that each rail has a bump every 113 um
set ::top_bump_pitch 80.0
set ::top_bump_pad 40.0

proc top_snap {value step {mode round}} {
  set guard [dict get {round 0 ceil -1e-6 floor 1e-6} $mode]
  set count [tcl::mathfunc::$mode [expr {$value / $step + $guard}]]
  return [expr {round($count * $step * 1000) / 1000.0}]
}

proc top_round {value} {
  return [expr {round($value * 1000) / 1000.0}]
}

proc top_lef_size {lef master} {
  set file [open $lef r]
  set inside 0
  set size {}
  while {[gets $file line] >= 0} {
    if {[regexp "^\\s*MACRO\\s+$master\\s*$" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      set size [list $width $height]
      break
    }
  }
  close $file
  if {$size eq ""} {
    error "no SIZE of $master in $lef"
  }
  return $size
}

proc top_make_plan {width height} {
  set margin $::top_margin
  set step $::top_macro_step
  set row $::top_row_height

  set pitch_x [top_snap [expr {$width + $::top_channel}] $step floor]
  set channel [expr {$pitch_x - $width}]
  set column_x0 [expr {$margin + [top_snap $::top_west_strip $step]}]
  set columns {}
  for {set column 0} {$column < 4} {incr column} {
    lappend columns [expr {$column_x0 + $column * $pitch_x}]
  }
  set core_x1 [expr {[lindex $columns 3] + $width + \
    [top_snap $::top_east_strip $::top_site_width]}]

  set spine [top_snap $::top_spine $row floor]
  set bottom_y $margin
  set spine_y0 [expr {$bottom_y + $height}]
  set spine_y1 [expr {$spine_y0 + $spine}]
  set top_y $spine_y1
  set core_y1 [expr {$top_y + $height}]

  set plan [dict create \
    width $width height $height channel $channel spine $spine \
    columns $columns rows [list $bottom_y $top_y] \
    spine_y0 $spine_y0 spine_y1 $spine_y1 \
    spine_center [expr {($spine_y0 + $spine_y1) / 2.0}] \
    west_x1 $column_x0 east_x0 [expr {[lindex $columns 3] + $width}] \
    middle_x0 [expr {[lindex $columns 1] + $width}] middle_x1 [lindex $columns 2] \
    core [list $margin $margin $core_x1 $core_y1] \
    die [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]]]
  return [dict map {key value} $plan { lmap number $value { top_round $number } }]
}

# bump centres {net x y}, the array centred on the die
proc top_bumps {plan} {
  lassign [dict get $plan die] x0 y0 x1 y1
  set pitch $::top_bump_pitch
  set columns [expr {int(($x1 - $x0 - $::top_bump_pad) / $pitch) + 1}]
  set rows [expr {int(($y1 - $y0 - $::top_bump_pad) / $pitch) + 1}]
  set first_x [expr {($x0 + $x1 - ($columns - 1) * $pitch) / 2.0}]
  set first_y [expr {($y0 + $y1 - ($rows - 1) * $pitch) / 2.0}]
  set bumps {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      lappend bumps [list $net \
        [top_round [expr {$first_x + $column * $pitch}]] \
        [top_round [expr {$first_y + $row * $pitch}]]]
    }
  }
  return $bumps
}

# the first strap of a layer {net centre}: VDD straps lie at a reference
# line plus whole pitches and VSS half a pitch off them. M6 takes the spine's
# centre line, so that the mirrored row gets the landing points of the
# unmirrored one; M8 and M9 put a VDD and a VSS strap a quarter pitch to
# either side of the first bump's centre.
proc top_strap_start {plan layer} {
  lassign [dict get $::top_straps $layer] width pitch
  lassign [dict get $plan core] x0 y0
  lassign [lindex [top_bumps $plan] 0] net bump_x bump_y
  switch $layer {
    M6 { set line [dict get $plan spine_center]; set origin $y0 }
    M7 { set line [expr {$x0 + $pitch / 4.0}]; set origin $x0 }
    M8 { set line [expr {$bump_y - $pitch / 4.0}]; set origin $y0 }
    M9 { set line [expr {$bump_x - $pitch / 4.0}]; set origin $x0 }
  }
  set step [expr {$pitch / 2.0}]
  set index [expr {int(ceil(($origin + $width / 2.0 - $line) / $step))}]
  set net [expr {$index % 2 ? "VSS" : "VDD"}]
  return [list $net [top_round [expr {$line + $index * $step}]]]
}

# sign-off feed points: the straps of each bump's net on M9 that run under
# its round pad, each at the pad's centre line and halfway to either end of
# its chord
proc top_bump_sources {plan} {
  lassign [dict get $::top_straps M9] width pitch
  lassign [top_strap_start $plan M9] net start
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set first($net) $start
  set first($other) [expr {$start + $pitch / 2.0}]
  set radius [expr {$::top_bump_pad / 2.0}]
  set reach [expr {$radius - $width / 2.0}]
  set sources {}
  foreach bump [top_bumps $plan] {
    lassign $bump net x y
    set strap [expr {$first($net) + ceil(($x - $reach - $first($net)) / $pitch) * $pitch}]
    for {} {$strap <= $x + $reach} {set strap [expr {$strap + $pitch}]} {
      set chord [expr {sqrt($radius ** 2 - ($strap - $x) ** 2)}]
      foreach dy [list [expr {-$chord / 2.0}] 0 [expr {$chord / 2.0}]] {
        lappend sources [list $net M9 [top_round $strap] [top_round [expr {$y + $dy}]]]
      }
    }
  }
  return $sources
}

# the plan of a loaded design, from the partition's master
proc top_block_plan {} {
  set db [ord::get_db]
  set master [$db findMaster corr_slice]
  if {$master eq "NULL"} {
    error "corr_slice is not loaded"
  }
  set dbu [[$db getTech] getDbUnitsPerMicron]
  return [top_make_plan \
    [expr {double([$master getWidth]) / $dbu}] \
    [expr {double([$master getHeight]) / $dbu}]]
}

# the unit of the first pattern that matches a name, or none
proc top_match_unit {units name} {
  dict for {unit patterns} $units {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        return $unit
      }
    }
  }
  return ""
}

proc top_format_box {box} {
  return [join [lmap value $box { format %.3f $value }] " "]
}

# from make or a shell: tclsh top_plan.tcl die|core LEF
if {[info exists ::argv0] && [file tail $::argv0] eq "top_plan.tcl"} {
  lassign $::argv what lef
  set plan [top_make_plan {*}[top_lef_size $lef corr_slice]]
  puts [top_format_box [dict get $plan $what]]
}
