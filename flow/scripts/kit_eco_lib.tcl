# shared steps of the kit-update ECO

proc kit_read {odb} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  set_dont_use $::env(DONT_USE_CELLS)
}

# the routed wires carry the updated extraction, and a net that an earlier
# session changed is estimated from placement with the updated layer RC
proc kit_parasitics {spef changed} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  foreach name $changed {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
    }
  }
  sta::delays_invalid
}

# the SDC takes its port budgets' reference registers from the clock
# arrivals that it sees, so the parasitics come first, as in sign-off, and
# again after the SDC's loads. Read after the SDC, the closed partition's
# setup at SS came 4.9 ps worse than sign-off's
proc kit_constraints {spef changed} {
  kit_parasitics $spef $changed
  set ::clock_tree_built 1
  source $::env(KIT_SDC)
  set_propagated_clock [all_clocks]
  kit_parasitics $spef $changed
  utl::info FLW 960 "kit: [llength $changed] changed nets estimated from placement"

  # the tree stays as built: the ECO changes no clock net
  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets [get_nets [$net getName]]
    }
  }
  set_dont_touch $clock_nets
  set ::kit_clock_nets $clock_nets
}

# the database keeps a net's dont_touch, which would stop the router
proc kit_write {odb} {
  unset_dont_touch $::kit_clock_nets
  write_db $odb
}

proc kit_read_list {file} {
  if {![file exists $file]} {
    return {}
  }
  set stream [open $file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return [lsearch -all -inline -not -exact $lines ""]
}

proc kit_write_list {file lines} {
  set stream [open $file w]
  foreach line $lines {
    puts $stream $line
  }
  close $stream
}

# each signal net's pins with their shapes in place, so that a threshold
# twin, whose pins are drawn alike, leaves its nets untouched
proc kit_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend terms [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc kit_touched {before} {
  set touched {}
  dict for {name terms} [kit_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      lappend touched $name
    }
  }
  return $touched
}

proc kit_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict set places [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# figures come from the worst path of each clock: after many swaps
# sta::worst_slack read -1,160 ps where report_checks and a fresh session
# read -10.9
proc kit_worst {corner side} {
  set worst INF
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "INF" ? $worst : [format %.2f $worst]}]
}

proc kit_report {stage} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 961 "kit $stage: $corner setup WNS [kit_worst $corner max] ps, hold WNS [kit_worst $corner min] ps"
  }
}

proc kit_physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]] ||
    [string match FILLER* [$master getName]]}]
}

# with -match_cell_footprint the resizer still gives a cell another drive
# at times; such a change goes back, so that no wire is routed again
proc kit_take_back_footprints {session} {
  set reverted 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $session $name]} continue
    lassign [dict get $session $name] master width height
    if {[[$inst getMaster] getWidth] != $width || [[$inst getMaster] getHeight] != $height} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr reverted
    }
  }
  utl::info FLW 979 "kit: $reverted changes of footprint taken back"
  kit_report kept
}
