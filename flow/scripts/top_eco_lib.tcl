# shared steps of the post-route repair

proc top_eco_read {odb} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(PLATFORM_TCL)
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$odb
  source $::env(EFATE_CORR_HOOKS)/top_final_report_pre.tcl
  # the wire estimates of the nets that the repair changes
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# the repair keeps off the clock nets, since repair_timing can crash where a
# clock is the data
proc top_eco_constraints {sdc parasitics} {
  # the SDC takes its port budgets' reference registers from the clock
  # arrivals it sees, so the parasitics come first, as in sign-off. Read
  # without them, the bus inputs' reference came 20 ps late at FF and the
  # stage saw those inputs' hold 20 ps better than sign-off did. The SPEF is
  # read again after the SDC's loads
  top_eco_parasitics $parasitics
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  top_eco_parasitics $parasitics

  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets [get_nets [$net getName]]
    }
  }
  set_dont_touch $clock_nets
  set ::top_eco_clock_nets $clock_nets
  utl::info FLW 990 "eco: [llength $clock_nets] clock nets kept"
}

# the placement estimate makes the resizer estimate the nets that it
# changes. read_spef then drops every estimate, and the nets that earlier
# sessions changed, which the SPEF leaves out, would carry their pin loads
# alone (60 ps of hold too much on the bus), so they are estimated again
proc top_eco_parasitics {parasitics} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$parasitics.spef
  }
  set estimated 0
  foreach name [top_eco_read_list $::env(RESULTS_DIR)/$parasitics.nets] {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
      incr estimated
    }
  }
  sta::delays_invalid
  utl::info FLW 996 "eco: $estimated changed nets estimated from placement"
}

# repair_design leaves the broadcast nets to the eight partitions as they
# are, although their drivers read up to 346 ps against 320 on the
# extracted wires (48 pins, all on INVx4 cells), and routed again they read
# up to 377. Drivers over the limit less the margin are sized up here, a
# step at a time, in the same Vt and then in SLVT
proc top_eco_size_slew {margin} {
  set limit [expr {320.0 * (1.0 - $margin)}]
  set drivers [dict create]
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [get_property $pin is_hierarchical]} continue
    if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK" && [get_property $pin slew_max] > $limit} {
      set inst [get_cells -of_objects $pin]
      dict set drivers [get_full_name $inst] $inst
    }
  }

  set sized 0
  set left {}
  dict for {name inst} $drivers {
    set master [get_property $inst ref_name]
    if {![regexp {^(.+)x([0-9]+)f?_ASAP7_75t_(R|L|SL)$} $master -> family size vt]} {
      lappend left $name
      continue
    }
    set ladder {}
    foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_*] {
      set other [get_name $cell]
      if {[regexp "^${family}x(\[0-9\]+)f?_ASAP7_75t_(R|L|SL)\$" $other -> step flavor] && $step > $size &&
          $flavor in [list $vt SL] && ![top_eco_dont_use $other]} {
        lappend ladder [list $step [expr {$flavor ne $vt}] $other]
      }
    }
    foreach step [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique $ladder]]] {
      if {[top_eco_output_slew $inst] <= $limit} break
      replace_cell $inst [lindex $step 2]
    }
    if {[get_property $inst ref_name] ne $master} {
      incr sized
    }
    if {[top_eco_output_slew $inst] > $limit} {
      lappend left $name
    }
  }
  utl::info FLW 983 [format "eco: %d drivers over %.0f ps, %d sized up, %d still over" \
    [dict size $drivers] $limit $sized [llength $left]]
  foreach name $left {
    utl::info FLW 984 [format "eco: %s still at %.1f ps" $name [top_eco_output_slew [dict get $drivers $name]]]
  }
}

# repair_design finds a net whose loads read over the limit on the
# extracted wires and leaves it, likely since its own estimate of the
# net's wire stays within the limit: at FF two broadcast nets of about 85
# loads, each from a BUFx10, read up to 326 ps at their far loads and were
# left with no buffer and no resize. Here the loads over
# the limit less the margin go behind one new buffer of the driver's cell at
# their centre
proc top_eco_split_slew {margin} {
  set limit [expr {320.0 * (1.0 - $margin)}]
  set block [ord::get_db_block]
  set over [dict create]
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit || [get_property $pin is_hierarchical]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    dict lappend over [get_full_name $net] $pin
  }
  set split 0
  dict for {name loads} $over {
    set net [get_nets $name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set cell BUFx10_ASAP7_75t_L
    if {[llength $drivers] == 1 && ![get_property $drivers is_hierarchical]} {
      set master [get_property [get_cells -of_objects $drivers] ref_name]
      if {[string match BUF* $master]} {
        set cell $master
      }
    }
    set xs 0
    set ys 0
    foreach pin $loads {
      lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
      incr xs $x
      incr ys $y
    }
    set count [llength $loads]
    set x [ord::dbu_to_microns [expr {$xs / $count}]]
    set y [ord::dbu_to_microns [expr {$ys / $count}]]
    # insert_buffer appends a number to each name, which keeps them unique
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [list $x $y] \
      -buffer_name eco_split_ -net_name eco_split_net_
    utl::info FLW 916 [format "eco: %s split, %d loads over %.0f ps behind a new %s at %.1f %.1f" \
      $name $count $limit $cell $x $y]
    incr split
  }
  utl::info FLW 917 "eco: $split nets with loads over [format %.0f $limit] ps split"
}

proc top_eco_output_slew {inst} {
  set slew 0.0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

proc top_eco_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the database keeps a net's dont_touch, which would stop the route step
proc top_eco_write {odb} {
  unset_dont_touch $::top_eco_clock_nets
  write_db $::env(RESULTS_DIR)/$odb
}

# each signal net's pins with their cell, place and orientation
proc top_eco_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc top_eco_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# the cells that this session added
proc top_eco_added {places} {
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $places [$inst getName]]} {
      incr added
    }
  }
  return $added
}

# new and resized cells move, every other cell is held where it is
proc top_eco_legalize {places} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name] &&
        [dict get $places $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  source $::env(EFATE_CORR_HOOKS)/top_regroup.tcl
  detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# nets whose pins changed or moved, and new nets, added to those of the
# earlier sessions, for the next session and the route step
proc top_eco_touched {before previous file} {
  set after [top_eco_pins]
  set touched {}
  dict for {name terms} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      lappend touched $name
    }
  }
  set all [lsort -unique [concat $touched [top_eco_read_list $previous]]]
  set stream [open $file w]
  puts $stream [join $all \n]
  close $stream
  utl::info FLW 991 "eco: [llength $touched] nets changed, [llength $all] in all to route again, listed in [file tail $file]"
  return $touched
}

# every signal net with two pins or more has wires
proc top_eco_check_routed {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1 &&
        [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets without wires, first [lindex $unrouted 0]"
  }
  utl::info FLW 999 "eco: every signal net routed"
}

# a copy of the SPEF without the nets that a session changed, which the
# next session then estimates from placement
proc top_eco_spef_without {from to list} {
  set skip [dict create]
  foreach name [top_eco_read_list $list] {
    dict set skip [string map {\\ {}} $name] 1
  }
  set input [open $from]
  set output [open $to w]
  set mapped [dict create]
  set dropping 0
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*D_NET (\S+)} $line -> key]} {
      set dropping [expr {[dict exists $mapped $key] || [dict exists $skip [string map {\\ {}} $key]]}]
      incr dropped $dropping
    } elseif {!$dropping && [regexp {^(\*[0-9]+) (\S+)$} $line -> key name] &&
              [dict exists $skip [string map {\\ {}} $name]]} {
      dict set mapped $key 1
    }
    if {$dropping} {
      if {$line eq "*END"} {
        set dropping 0
      }
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  utl::info FLW 992 "eco: $dropped nets left out of [file tail $to]"
}

proc top_eco_read_list {file} {
  set stream [open $file]
  set names [split [string trim [read $stream]] \n]
  close $stream
  return [lsearch -all -inline -not -exact $names ""]
}

# endpoints within a window of setup slack at this session's corner; their
# names are taken first, since a later timing update frees the path ends
proc top_eco_write_slacks {file window} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $window -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_full_name [$path_end pin]]
  }
  set stream [open $file w]
  foreach pin $pins {
    puts $stream [list $pin [get_property [get_pins $pin] slack_max]]
  }
  close $stream
  utl::info FLW 998 "eco: [llength $pins] endpoints within $window ps of setup, listed in [file tail $file]"
}

# the largest step of setup slack from this corner to the one that wrote the
# file, over the endpoints listed there
proc top_eco_setup_gap {file} {
  set gap 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    lassign $line pin slack
    set gap [expr {max($gap, [get_property [get_pins $pin] slack_max] - $slack)}]
  }
  close $stream
  return $gap
}
