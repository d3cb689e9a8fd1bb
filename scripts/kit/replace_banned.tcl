source [file join [file dirname [info script]] session.tcl]

set block [ord::get_db_block]

set file [open $::env(KIT_BANNED)]
set banned {}
foreach name [split [string trim [read $file]] \n] {
  dict set banned $name 1
}
close $file

# an LVT or RVT twin keeps the footprint and the pins, so the routed wires
# stay valid. A larger SLVT drive would need legalising and new wires
proc twin {master vt} {
  set name [regsub {_ASAP7_75t_SL$} [$master getName] _ASAP7_75t_$vt]
  set other [[ord::get_db] findMaster $name]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return NULL
  }
  set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
  if {$pins ne [lsort [lmap term [$other getMTerms] {$term getName}]]} {
    return NULL
  }
  return $other
}

proc output_slack {inst} {
  set worst INF
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# after many swaps sta::worst_slack read -1,160 ps in this session where a
# fresh one and report_checks read -10.9, so figures come from the worst path
proc worst_setup {} {
  format %.2f [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1] 0] slack]
}

proc input_capacitance {master} {
  set total 0.0
  foreach pin [get_lib_pins -quiet */[$master getName]/*] {
    if {[get_property $pin direction] eq "input"} {
      set total [expr {$total + [get_property $pin capacitance]}]
    }
  }
  return $total
}

set targets {}
set before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $banned [$master getName]]} continue
  set fast [twin $master L]
  set slow [twin $master R]
  if {$fast eq "NULL" || $slow eq "NULL"} {
    error "kit: [$inst getName] ([$master getName]) has no LVT and RVT twin of its footprint"
  }
  dict set targets [$inst getName] [list $inst $master $fast $slow]
  dict set before [$inst getName] [output_slack $inst]
}
puts "kit: [dict size $targets] banned instances, setup WNS [worst_setup] ps before the swaps"

# every banned instance takes its LVT twin first, the nearest in speed
dict for {name target} $targets {
  lassign $target inst master fast slow
  $inst swapMaster $fast
}
puts "kit: setup WNS [worst_setup] ps with every twin LVT"

# then, from the most slack down, the RVT twin where setup through the cell
# keeps the margin, which also adds hold margin at FF. An instance
# that no path passes (a tree's dummy load) takes the twin whose input
# capacitance is nearest, so that its tree stays balanced
set margin $::env(KIT_RVT_MARGIN)
set order [lsort -real -decreasing -index 1 [lmap {name slack} $before {list $name [expr {$slack eq "INF" ? 1e9 : $slack}]}]]
set choice {}
foreach entry $order {
  set name [lindex $entry 0]
  lassign [dict get $targets $name] inst master fast slow
  if {[output_slack $inst] eq "INF"} {
    set original [input_capacitance $master]
    if {abs([input_capacitance $slow] - $original) < abs([input_capacitance $fast] - $original)} {
      $inst swapMaster $slow
    }
  } else {
    $inst swapMaster $slow
    set slack [output_slack $inst]
    if {$slack ne "INF" && $slack < $margin} {
      $inst swapMaster $fast
    }
  }
  dict set choice $name [[$inst getMaster] getName]
}

set file [open $::env(KIT_SWAPS) w]
set counts {}
dict for {name master} $choice {
  puts $file [list $name $master]
  lassign [dict get $targets $name] inst original
  dict incr counts "[$original getName] $master"
}
close $file
dict for {pair count} $counts {
  puts "kit: swap $pair $count"
}
puts "kit: setup WNS [worst_setup] ps after the choice, [dict size $choice] swaps listed"
