source $::env(KIT_HOOKS)/kit_eco_lib.tcl
set folder $::env(KIT_FOLDER)
kit_read $::env(KIT_START)
set block [ord::get_db_block]
set db [ord::get_db]
kit_constraints $folder/start.spef {}
kit_report start

set places [kit_places]
set pins [kit_pins]
kit_write_list $folder/start_places.txt [lmap {name place} $places {list $name {*}$place}]

# alternatives of each banned cell
set banned {}
foreach name [kit_read_list $::env(KIT_BANNED)] {
  dict set banned $name 1
}
set singles {}
set complements {}
foreach line [kit_read_list $::env(KIT_ALTERNATIVES)] {
  set words [split $line]
  switch [lindex $words 0] {
    single { dict set singles [lindex $words 1] [lrange $words 2 end] }
    complement { dict set complements [lindex $words 1] [lrange $words 2 end] }
    inverters { set inverters [lrange $words 1 end] }
  }
}

proc kit_allowed {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return [expr {[[ord::get_db] findMaster $name] ne "NULL"}]
}

proc kit_stem {name} {
  regexp {^(.*?)x(p?[0-9])} $name -> stem
  return $stem
}

proc kit_output_slack {inst} {
  set worst INF
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc kit_input_capacitance {master} {
  set total 0.0
  foreach pin [get_lib_pins -quiet */[$master getName]/*] {
    if {[get_property $pin direction] eq "input"} {
      set total [expr {$total + [get_property $pin capacitance]}]
    }
  }
  return $total
}

proc kit_drive {name} {
  regexp {x([0-9]*)(?:p([0-9]+))?f?_ASAP7} $name -> whole fraction
  return [scan "[expr {$whole eq "" ? 0 : $whole}].[expr {$fraction eq "" ? 0 : $fraction}]" %f]
}

proc kit_nearest {twins sizes} {
  set ranked {}
  foreach name $sizes {
    set flavour [lsearch {SL L R} [regsub {^.*_ASAP7_75t_} $name {}]]
    lappend ranked [list $name [kit_drive $name] $flavour]
  }
  set ranked [lsort -real -index 1 [lsort -integer -index 2 $ranked]]
  return [concat $twins [lmap entry $ranked {lindex $entry 0}]]
}

# a group stands in where no single allowed cell has the function: the
# gate of the complement function, then an inverter onto the old output
proc kit_group {inst gate inverter} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set first [odb::dbInst_create $block [[ord::get_db] findMaster $gate] ${name}_kit_gate]
  set second [odb::dbInst_create $block [[ord::get_db] findMaster $inverter] ${name}_kit_inverter]
  set middle [odb::dbNet_create $block ${name}_kit_net]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      [$first findITerm $pin] connect $middle
      [$second findITerm Y] connect $net
    } else {
      [$first findITerm $pin] connect $net
    }
  }
  [$second findITerm A] connect $middle
  foreach new [list $first $second] {
    $new setLocation {*}[$inst getLocation]
    $new setOrient [$inst getOrient]
    $new setPlacementStatus PLACED
  }
  odb::dbInst_destroy $inst
  return [list $first $second]
}

# every banned instance first takes its fastest allowed twin, the cell of
# the same name in another threshold voltage, which keeps the footprint
set margin $::env(KIT_SETUP_MARGIN)
set targets {}
set groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $banned $master]} continue
  set options [lmap name [dict get $singles $master] {expr {[kit_allowed $name] ? $name : [continue]}}]
  set twins {}
  foreach flavour {L R SL} {
    set twin [regsub {_ASAP7_75t_\w+$} $master _ASAP7_75t_$flavour]
    if {$twin in $options} {
      lappend twins $twin
    }
  }
  set sizes [lmap name $options {expr {[kit_stem $name] eq [kit_stem $master] && $name ni $twins ? $name : [continue]}}]
  if {![llength $options]} {
    set gate [lsearch -inline -glob [lmap name [dict get $complements $master] {expr {[kit_allowed $name] ? $name : [continue]}}] *]
    set inverter [lsearch -inline -glob [lmap name $inverters {expr {[kit_allowed $name] ? $name : [continue]}}] *]
    if {$gate eq "" || $inverter eq ""} {
      utl::error FLW 962 "kit: [$inst getName] ($master) has no allowed cell or group of its function"
    }
    dict set groups [$inst getName] [list $master $gate $inverter]
    continue
  }
  if {![llength $twins]} {
    set twins [lrange [kit_nearest {} [expr {[llength $sizes] ? $sizes : $options}]] 0 0]
  }
  dict set targets [$inst getName] [list $inst $master $twins $sizes [kit_output_slack $inst]]
  $inst swapMaster [$db findMaster [lindex $twins 0]]
}
dict for {name group} $groups {
  lassign $group master gate inverter
  kit_group [$block findInst $name] $gate $inverter
}
utl::info FLW 963 "kit: [dict size $targets] banned instances took a twin, [dict size $groups] a group"
kit_report twins

# where setup through a replacement falls under the margin, the allowed
# cells of its function are tried from the nearest: the other twin, then
# the next drives, each in SLVT first. The first that keeps the margin
# stays, or else the one with the most slack. A larger drive moves the
# cell, and its nets are routed again; the router then also redrew the
# clock trunks, which moved the tree's arrivals by up to 13 ps, so drives
# are tried only where KIT_KEEP_FOOTPRINTS is 0
set resized 0
dict for {name target} $targets {
  lassign $target inst master twins sizes
  if {$::env(KIT_KEEP_FOOTPRINTS)} {
    set sizes {}
  }
  set slack [kit_output_slack $inst]
  if {$slack eq "INF" || $slack >= $margin} continue
  set best [$inst getMaster]
  set best_slack $slack
  foreach option [kit_nearest $twins $sizes] {
    $inst swapMaster [$db findMaster $option]
    set slack [kit_output_slack $inst]
    if {$slack eq "INF"} continue
    if {$slack >= $margin} {
      set best [$inst getMaster]
      break
    }
    if {$slack > $best_slack + ($option in $twins ? 0 : 1)} {
      set best [$inst getMaster]
      set best_slack $slack
    }
  }
  $inst swapMaster $best
  if {[$best getName] ni $twins} {
    incr resized
  }
}
utl::info FLW 964 "kit: $resized replacements took another drive"
kit_report choice

# then, from the most slack down, the slower twin where setup through the
# cell keeps the margin. A cell that no path passes (a tree's dummy load)
# takes the twin whose input capacitance is nearest the banned cell's
set order [lsort -real -decreasing -index 1 [lmap {name target} $targets {
  list $name [expr {[lindex $target 4] eq "INF" ? 1e9 : [lindex $target 4]}]}]]
foreach entry $order {
  lassign [dict get $targets [lindex $entry 0]] inst master twins sizes
  set current [$inst getMaster]
  if {[$current getName] ni $twins} continue
  if {[kit_output_slack $inst] eq "INF"} {
    set original [kit_input_capacitance [$db findMaster $master]]
    set nearest [lindex [lsort -real -index 1 [lmap twin $twins {
      list $twin [expr {abs([kit_input_capacitance [$db findMaster $twin]] - $original)}]}]] 0 0]
    $inst swapMaster [$db findMaster $nearest]
    continue
  }
  foreach twin [lreverse $twins] {
    if {$twin eq [$current getName]} break
    $inst swapMaster [$db findMaster $twin]
    set slack [kit_output_slack $inst]
    if {$slack ne "INF" && $slack >= $::env(KIT_SLOW_TWIN_MARGIN)} break
    $inst swapMaster $current
  }
}

# a later swap can take the slack that an earlier one kept: a slower twin
# whose paths fell under the margin goes back to the fastest
for {set round 0} {$round < 5} {incr round} {
  set restored 0
  dict for {name target} $targets {
    lassign $target inst master twins
    set current [[$inst getMaster] getName]
    if {$current ni $twins || $current eq [lindex $twins 0]} continue
    set slack [kit_output_slack $inst]
    if {$slack ne "INF" && $slack < $::env(KIT_SLOW_TWIN_MARGIN)} {
      $inst swapMaster [$db findMaster [lindex $twins 0]]
      incr restored
    }
  }
  utl::info FLW 973 "kit: $restored slower twins taken back to the fastest"
  if {!$restored} break
}
kit_report replaced

set replaced {}
dict for {name target} $targets {
  lappend replaced [list $name [lindex $target 1] [[[lindex $target 0] getMaster] getName]]
}
dict for {name group} $groups {
  lassign $group master gate inverter
  lappend replaced [list $name $master "$gate $inverter"]
}
kit_write_list $folder/replaced.txt $replaced

set touched [kit_touched $pins]
kit_write_list $folder/replace_nets.txt $touched
utl::info FLW 966 "kit: [llength $touched] nets changed"
kit_write $::env(RESULTS_DIR)/kit_1_replace.odb
