# threshold-voltage swaps on the routed ECO, with its own extraction under
# the updated rules. The sessions before the route estimate the nets that
# they change from placement; on the partition the route then took the
# interpolator's product path from about -1 to -4.2 ps at SS. A twin in
# another threshold voltage keeps footprint, pins and wires, so what this
# session swaps needs no route. Its changes go to a list that a plain
# session applies (kit_eco_swap_apply.tcl), since the resizer runs only with
# the global router set up, whose round this session never closes.
source $::env(KIT_HOOKS)/kit_eco_lib.tcl
set folder $::env(KIT_FOLDER)
kit_read $::env(RESULTS_DIR)/kit_4_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
kit_constraints $folder/routed.spef {}
kit_report routed
set margin $::env(KIT_SETUP_MARGIN)
set session [kit_places]
set pins [kit_pins]
file delete -force $folder/routed_swaps.txt

# hold at FF may fall to the floor, or stay where it is if already below it.
# A top runs this session with the slow corner alone, since with both
# loaded its divided clock mixes their latencies: its hold at FF is then
# left to sign-off
proc kit_hold_fast {} {
  if {"fast" ni $::env(CORNERS)} {
    return 1e9
  }
  return [kit_worst fast min]
}
set hold_floor [expr {min([kit_hold_fast], $::env(KIT_SWAP_HOLD_FLOOR))}]
if {"fast" in $::env(CORNERS)} {
  utl::info FLW 947 "kit: hold at FF kept at $hold_floor ps or more"
} else {
  utl::warn FLW 947 "kit: the fast corner is not loaded, so hold at FF is not checked here"
}

proc kit_barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return [expr {[[ord::get_db] findMaster $name] eq "NULL"}]
}

# the next faster allowed twin, from RVT to LVT to SLVT, or the next slower
proc kit_twin {master order} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return ""
  }
  foreach next [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
    if {![kit_barred $stem$next]} {
      return $stem$next
    }
  }
  return ""
}

proc kit_faster {master} {
  return [kit_twin $master {R L SL}]
}

proc kit_slower {master} {
  return [kit_twin $master {SL L R}]
}

# 1. the resizer's threshold-voltage swaps on the paths' drivers, with no
# buffer, no pin swap and no clone, so that no net changes. It runs first:
# after a swap by the database it stopped with EST-0104 (inconsistent
# parasitics state)
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup -setup_margin $margin -sequence vt_swap -match_cell_footprint -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal -verbose
kit_report swapped

kit_take_back_footprints $session

# 2. the resizer's swaps work on a path's drivers, not on the register that
# captures it. Each register at an endpoint under the margin takes its
# faster twin, with a shorter setup time, where that endpoint gains, setup
# at SS gets no worse anywhere, and hold at FF keeps the floor
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set endpoints [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin] {
  set pin [get_property $path endpoint]
  set cell [get_cells -of_objects $pin]
  if {[dict exists $registers [get_full_name $cell]]} {
    dict set endpoints [get_full_name $cell] [list $cell $pin]
  }
}
set flops 0
dict for {name entry} $endpoints {
  lassign $entry cell pin
  set inst [sta::sta_to_db_inst $cell]
  set faster [kit_faster [[$inst getMaster] getName]]
  if {$faster eq ""} continue
  set old [$inst getMaster]
  set slack [get_property $pin slack_max]
  set worst [kit_worst slow max]
  $inst swapMaster [$db findMaster $faster]
  if {[get_property $pin slack_max] <= $slack || [kit_worst slow max] < $worst ||
      [kit_hold_fast] < $hold_floor} {
    $inst swapMaster $old
  } else {
    incr flops
  }
}
utl::info FLW 948 "kit: $flops of [dict size $endpoints] capture registers under the margin took a faster twin"
kit_report registers

# 3. useful skew: where setup is still under the margin, the leaf driver of
# the capturing register's or memory's clock takes a slower twin, or that of
# the launching one a faster twin, where the worst setup at SS gains and
# hold at FF keeps the floor. The other registers on that leaf move with
# it, which the worst setup counts
proc kit_leaf {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
    return ""
  }
  return [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
}

# the drivers of a register's or a memory's clock pins
proc kit_leaves {cell} {
  set leaves {}
  if {$cell eq ""} {
    return $leaves
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    set leaf [kit_leaf $pin]
    if {$leaf ne ""} {
      lappend leaves $leaf
    }
  }
  return $leaves
}

set skewed 0
set tried [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set moves [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] {
    foreach leaf [kit_leaves [get_cells -quiet -of_objects [get_property $path endpoint]]] {
      if {![dict exists $tried "[get_full_name $leaf] slower"]} {
        dict set moves "[get_full_name $leaf] slower" $leaf
      }
    }
    foreach leaf [kit_leaves [get_cells -quiet -of_objects [get_property $path startpoint]]] {
      if {![dict exists $tried "[get_full_name $leaf] faster"]} {
        dict set moves "[get_full_name $leaf] faster" $leaf
      }
    }
  }
  if {![dict size $moves]} break
  dict for {key leaf} $moves {
    dict set tried $key 1
    set inst [sta::sta_to_db_inst $leaf]
    set direction [lindex $key end]
    while {[set twin [kit_$direction [[$inst getMaster] getName]]] ne ""} {
      set old [$inst getMaster]
      set worst [kit_worst slow max]
      $inst swapMaster [$db findMaster $twin]
      if {[kit_worst slow max] <= $worst || [kit_hold_fast] < $hold_floor} {
        $inst swapMaster $old
        break
      }
      incr skewed
    }
  }
}
utl::info FLW 939 "kit: [dict size $tried] moves of clock leaf drivers tried, $skewed twins taken"
kit_report skewed

# a swap that takes hold at FF under the floor goes back, the cells on the
# worst hold path first
for {set round 0} {[kit_hold_fast] < $hold_floor && $round < 200} {incr round} {
  set undone 0
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      set name [$inst getName]
      if {![dict exists $session $name]} continue
      set was [lindex [dict get $session $name] 0]
      if {[[$inst getMaster] getName] ne $was} {
        $inst swapMaster [$db findMaster $was]
        incr undone
      }
    }
  }
  if {!$undone} break
}
kit_report held

# the wire-load checks at SS: a driver whose net is over the slew limit less
# 2% takes a faster twin
set limit [expr {$::env(KIT_SLEW_LIMIT) * 0.98}]
set drivers [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || [get_property $pin slew_max] <= $limit} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    dict set drivers [get_full_name $cell] $cell
  }
}
set sped 0
foreach name [dict keys $drivers] {
  set inst [sta::sta_to_db_inst [dict get $drivers $name]]
  set faster [kit_faster [[$inst getMaster] getName]]
  if {$faster ne ""} {
    $inst swapMaster [$db findMaster $faster]
    incr sped
  }
}
utl::info FLW 949 "kit: [dict size $drivers] drivers over [format %.1f $limit] ps, $sped took a faster twin"
kit_report slew

# only masters of the same footprint may have changed
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $session $name]} {
    utl::error FLW 950 "kit: the swap session added $name"
  }
  lassign [dict get $session $name] master width height x y orient
  set now [$inst getMaster]
  if {[$now getName] ne $master} {
    if {[$now getWidth] != $width || [$now getHeight] != $height} {
      utl::error FLW 950 "kit: $name changed its footprint to [$now getName]"
    }
    lappend swaps [list $name [$now getName]]
  }
}
if {[dict size $session] != [llength [$block getInsts]]} {
  utl::error FLW 950 "kit: the swap session removed cells"
}
if {[llength [kit_touched $pins]]} {
  utl::error FLW 950 "kit: the swap session changed [llength [kit_touched $pins]] nets"
}
kit_write_list $folder/routed_swaps.txt $swaps
utl::info FLW 945 "kit: [llength $swaps] threshold-voltage swaps on the routed ECO, listed for the plain session"
