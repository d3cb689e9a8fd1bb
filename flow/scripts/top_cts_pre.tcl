source $::env(EFATE_CORR_HOOKS)/top_plan.tcl

# the trunk and the leaf trees run on M4 to M6, whose resistance is well
# under the platform's estimate for clock wires
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [top_block_plan]
set center_y [dict get $plan spine_center]
set west_x1 [dict get $plan west_x1]
set east_x0 [dict get $plan east_x0]

# the fences have served the placement; the tree's buffers join no group,
# and the legalizer would push them out of the strips
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# placement's repair buffers long nets, clock nets from the ports too; the
# trees below are built from the bare port nets
foreach port {core_clk bus_clk} {
  set buffers {}
  set front [list [[$block findBTerm $port] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend buffers [$inst getName]
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  if {[llength $buffers]} {
    utl::info FLW 964 "cts: [llength $buffers] repair buffers taken off $port"
    remove_buffers {*}$buffers
  }
}

# a clock buffer on the row under a point, driven by a net; it returns the
# net it drives
proc top_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set row_found ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set row_found $row
      break
    }
  }
  if {$row_found eq ""} {
    utl::error FLW 961 "cts: no row under [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] for $name"
  }
  set box [$row_found getBBox]
  set site [[$row_found getSite] getWidth]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient [$row_found getOrient]
  $inst setLocation [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

set root [[$block findBTerm core_clk] getNet]
set trunk_buffer BUFx12f_ASAP7_75t_L
set repeat 60.0

# taps: one to each pair of facing partitions, whose clock pins share an x
set taps [dict create]
set sinks {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[[$inst getMaster] isBlock]} {
    dict lappend taps [top_round $x] $iterm
  } else {
    lappend sinks [list $iterm $x $y]
  }
}
set tap_x [lsort -real [dict keys $taps]]
if {[llength $tap_x] != 4} {
  utl::error FLW 962 "cts: partition clock pins at [llength $tap_x] x positions, expected 4"
}
set branch_x [list [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2.0}] \
  [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2.0}]]
set center_x [expr {([lindex $branch_x 0] + [lindex $branch_x 1]) / 2.0}]

# trunk along the spine's centre line from the pin to the centre of the taps
set port_box [[lindex [$root getBTerms] 0] getBBox]
set start_x [expr {[$port_box xMax] / double($dbu) + 2.0}]
set stages [expr {int(ceil(($center_x - $start_x) / $repeat))}]
set net $root
for {set stage 0} {$stage < $stages} {incr stage} {
  set x [expr {$start_x + $stage * ($center_x - $start_x) / $stages}]
  set net [top_clock_buffer clock_trunk_$stage $trunk_buffer $x $center_y $net]
  if {$stage == 0} {
    set first_trunk_x $x
    set first_trunk $net
  }
}
set last_trunk_x $x
set last_trunk $net
set center [top_clock_buffer clock_center $trunk_buffer $center_x $center_y $net]

# H-tree to the taps, all branches of equal length
set tap_nets {}
foreach side {0 1} {
  set branch [top_clock_buffer clock_branch_$side $trunk_buffer [lindex $branch_x $side] $center_y $center]
  foreach x [lrange $tap_x [expr {2 * $side}] [expr {2 * $side + 1}]] {
    set index [lsearch -exact $tap_x $x]
    set tap [top_clock_buffer clock_tap_$index BUFx8_ASAP7_75t_L $x $center_y $branch]
    foreach iterm [dict get $taps $x] {
      $iterm disconnect
      $iterm connect $tap
    }
    lappend tap_nets $tap
  }
}

# the top's own registers branch off at the centre, so that they share the
# trunk with the partitions; the west and east strips are reached by
# repeaters back along the spine. The divider branches off the first trunk
# stage, by the west strip: its clock-to-output, the clock mux and the
# register clock's tree put the register domain 135 ps behind the core
# registers even when fed from the last trunk stage, and from the first it
# comes early enough for delay buffers to balance it.
set groups [dict create west {} midpoint {} east {} divider {}]
foreach sink $sinks {
  lassign $sink iterm x y
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  if {[string match clock_reset/reg_clock_divider/* $name]} {
    set group divider
  } elseif {$x < $west_x1} {
    set group west
  } elseif {$x > $east_x0} {
    set group east
  } else {
    set group midpoint
  }
  dict lappend groups $group $iterm
}

proc top_centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $iterms]
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

proc top_repeaters {name from_x to_x y input repeat} {
  set stages [expr {max(1, int(ceil(abs($to_x - $from_x) / $repeat)))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$from_x + $stage * ($to_x - $from_x) / $stages}]
    set net [top_clock_buffer ${name}_$stage BUFx12f_ASAP7_75t_L $x $y $net]
  }
  return $net
}

# the top's core registers share one buffer after the centre, so that the
# delay that balances them to the partitions' registers goes on a common
# path
set registers [top_clock_buffer clock_registers $trunk_buffer $center_x $center_y $center]

set ::top_register_roots [dict create]
dict for {group iterms} $groups {
  if {![llength $iterms]} continue
  lassign [top_centroid $iterms] x y
  switch $group {
    divider {
      set feed [top_repeaters clock_divider_feed $first_trunk_x [expr {$west_x1 - 3.0}] $center_y $first_trunk \
        $repeat]
      set x [expr {$west_x1 - 3.0}]
    }
    west {
      if {![info exists west_feed]} {
        set west_feed [top_repeaters clock_return_west $center_x [expr {$west_x1 - 3.0}] $center_y $registers $repeat]
      }
      set feed $west_feed
      set x [expr {$west_x1 - 3.0}]
    }
    east {
      set feed [top_repeaters clock_return_east $center_x [expr {$east_x0 + 3.0}] $center_y $registers $repeat]
      set x [expr {$east_x0 + 3.0}]
    }
    midpoint {
      set feed $registers
    }
  }
  set master [expr {$group eq "divider" ? "BUFx4_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]
  set net [top_clock_buffer clock_root_$group $master $x $center_y $feed]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  dict set ::top_register_roots $group [$net getName]
}

# the bus clock gates, which stand in the spine at their stages
set bus_root [[$block findBTerm bus_clk] getNet]
set gates {}
set bus_registers {}
foreach iterm [$bus_root getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend bus_registers $iterm
  }
}
set gates [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $gates]

# bus trunk: from the pin east along the spine, a row below the core
# trunk, to the second stage's clock gate in the middle channel; the first
# and third stages branch off there by chains of as many repeaters west and
# east. The three stages then share the trunk, so that on-chip variation acts
# only on the branches: fed from the pin and from the trunk apart, the first
# two stages had only the pin in common, and after routing the second
# stage's clock came 125 ps after the first's, against a data path of 185 ps
# at SS. Each stage's ungated registers (its valid flop and its reset
# synchronizer) get a buffer and a net of their own beside the gate.
set bus_y [expr {$center_y - 4 * $::top_row_height}]
set bus_box [[lindex [$bus_root getBTerms] 0] getBBox]
set bus_x [expr {[$bus_box xMax] / double($dbu) + 2.0}]
set gate_x [lmap gate $gates { expr {double([lindex [$gate getLocation] 0]) / $dbu} }]
if {[llength $gates] != 3} {
  utl::error FLW 964 "cts: [llength $gates] bus clock gates, expected one a stage"
}
set bus_center [top_repeaters clock_bus_trunk $bus_x [lindex $gate_x 1] $bus_y $bus_root $repeat]
set branch [expr {max([lindex $gate_x 1] - [lindex $gate_x 0], [lindex $gate_x 2] - [lindex $gate_x 1])}]
set branch_stages [expr {max(1, int(ceil($branch / $repeat)))}]
set feeds [list \
  [top_repeaters clock_bus_west [lindex $gate_x 1] [lindex $gate_x 0] $bus_y $bus_center \
    [expr {1.0001 * ([lindex $gate_x 1] - [lindex $gate_x 0]) / $branch_stages}]] \
  $bus_center \
  [top_repeaters clock_bus_east [lindex $gate_x 1] [lindex $gate_x 2] $bus_y $bus_center \
    [expr {1.0001 * ([lindex $gate_x 2] - [lindex $gate_x 1]) / $branch_stages}]]]

set bus_nets {}
foreach gate $gates x $gate_x feed $feeds stage {0 1 2} {
  set tap [top_clock_buffer clock_bus_tap_$stage BUFx12f_ASAP7_75t_L $x $bus_y $feed]
  set gate_clock [$gate findITerm CLK]
  $gate_clock disconnect
  $gate_clock connect $tap
  lappend bus_nets [[[$gate findITerm GCLK] getNet] getName]

  set stage_registers {}
  foreach iterm $bus_registers {
    set box [$iterm getBBox]
    set register_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set group [expr {$register_x < $west_x1 ? 0 : $register_x > $east_x0 ? 2 : 1}]
    if {$group == $stage} {
      lappend stage_registers $iterm
    }
  }
  if {[llength $stage_registers]} {
    lassign [top_centroid $stage_registers] register_x register_y
    set net [top_clock_buffer clock_bus_registers_$stage BUFx4_ASAP7_75t_L $register_x $register_y $tap]
    foreach iterm $stage_registers {
      $iterm disconnect
      $iterm connect $net
    }
    lappend bus_nets [$net getName]
  }
}

# the builder makes the leaf trees only: below the register roots, the
# register clock, the stage clocks and the bus registers; the trunks, the
# H-tree and the taps stay as built here
set leaf_nets [concat [lmap group {west midpoint east} { dict get $::top_register_roots $group }] \
  [[[[$block findInst clock_reset/reg_clock_mux/mux_cell] findITerm Y] getNet] getName] $bus_nets]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $leaf_nets " "]]
utl::info FLW 963 "cts: trunk of $stages buffers to x [format %.1f $center_x], taps at [join $tap_x {, }];\
  register roots [dict values $::top_register_roots]; leaf trees on [llength $leaf_nets] nets"
