source $::env(KIT_HOOKS)/kit_eco_lib.tcl
kit_read $::env(IRQ_START)
source $::env(IRQ_LISTING)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc irq_escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc irq_net {name} {
  set net [[ord::get_db_block] findNet [irq_escaped $name]]
  if {$net eq "NULL"} {
    utl::error FLW 980 "irq: no net $name in the start database"
  }
  return $net
}

proc irq_inst {name} {
  set inst [[ord::get_db_block] findInst [irq_escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 981 "irq: no instance $name in the start database"
  }
  return $inst
}

proc irq_pin_net {inst pin} {
  set net [[[irq_inst $inst] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 982 "irq: $inst/$pin is not connected"
  }
  return $net
}

proc irq_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 983 "irq: net [$net getName] has no driver"
}

# the released nets that the new logic reads
set taps [dict create \
  reset_n [irq_net register_reset_n] \
  sync_reset_n [irq_net register_sync_reset_n] \
  readout [irq_net {core_status[2]}] \
  filling_n [irq_pin_net {register_file/filling$_SDFFE_PN0P_} QN] \
  short_event [irq_net short_event] \
  long_event [irq_net long_event] \
  no_buffer_event [irq_net no_buffer_event] \
  write_valid [irq_net write_valid] \
  write_strobe [irq_net {write_strobe[0]}] \
  read_response_in [irq_net {read_response[0]}]]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set taps "write_address\[$bit\]" [irq_net "write_address\[$bit\]"]
  dict set taps "read_address\[$bit\]" [irq_net "read_address\[$bit\]"]
}
for {set bit 0} {$bit < 3} {incr bit} {
  dict set taps "write_data\[$bit\]" [irq_net "write_data\[$bit\]"]
  dict set taps "read_data_in\[$bit\]" [irq_net "read_data\[$bit\]"]
  dict set taps "errors_next\[$bit\]" [irq_pin_net "register_file/errors\[$bit\]\$_SDFF_PN0_" D]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set taps "write_response_in\[$bit\]" [irq_net "write_response\[$bit\]"]
}

# the read data bits 2:0 and the responses enter the response registers'
# D logic through new nets, which the new terms drive; the placed read
# multiplexer and decode keep driving the released nets
set changed [dict create]
set outputs [dict create]
set replaced {
  {read_data[0]} {read_data_out[0]} {read_data[1]} {read_data_out[1]} {read_data[2]} {read_data_out[2]}
  {read_response[0]} read_response_out {write_response[0]} {write_response_out[0]}
  {write_response[1]} {write_response_out[1]}
}
foreach {name port} $replaced {
  set old [irq_net $name]
  set new [odb::dbNet_create $block "register_file/irq_[string map {[ _ ] {}} $name]"]
  set driver [irq_driver $old]
  foreach iterm [$old getITerms] {
    if {$iterm ne $driver} {
      $iterm disconnect
      $iterm connect $new
      dict set changed [[$iterm getInst] getName] "[[$iterm getMTerm] getName] now on [$new getName]"
    }
  }
  dict set outputs $port $new
}

# the interrupt port, on a free M4 track two tracks from a read data pin,
# with the AXI4-Lite pins' shape
set layer [[ord::get_db_tech] findLayer M4]
set pitch [expr {[$layer getPitch]}]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [[$block getDieArea] xMin]} {
        lappend pins [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
set model [lindex [[lindex [[$block findBTerm {axi_rdata[0]}] getBPins] 0] getBoxes] 0]
set track ""
for {set bit 0} {$bit < 32 && $track eq ""} {incr bit} {
  set box [lindex [[lindex [[$block findBTerm "axi_rdata\[$bit\]"] getBPins] 0] getBoxes] 0]
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach offset [list [expr {2 * $pitch}] [expr {-2 * $pitch}]] {
    set y [expr {$center + $offset}]
    set free 1
    foreach other $pins {
      if {abs($other - $y) <= $pitch} {
        set free 0
      }
    }
    if {$free} {
      set track $y
      break
    }
  }
}
if {$track eq ""} {
  utl::error FLW 984 "irq: no free M4 track beside the read data pins"
}
set irq_net [odb::dbNet_create $block irq]
set bterm [odb::dbBTerm_create $irq_net irq]
$bterm setIoType OUTPUT
$bterm setSigType SIGNAL
set bpin [odb::dbBPin_create $bterm]
set half [expr {([$model yMax] - [$model yMin]) / 2}]
odb::dbBox_create $bpin $layer [$model xMin] [expr {$track - $half}] [$model xMax] [expr {$track + $half}]
$bpin setPlacementStatus [[lindex [[$block findBTerm {axi_rdata[0]}] getBPins] 0] getPlacementStatus]
utl::info FLW 985 "irq: port irq on M4 at y [format %.3f [expr {double($track) / $dbu}]] um"

# the new cells: flops by their synthesized names as scan flops, gates
# numbered, internal nets by their bit
set output_buffer [[lindex [[[$block findBTerm axi_rvalid] getNet] getITerms] 0] getInst]
set cells {}
set nets [dict create]
set count 0
foreach cell $irq_cells {
  lassign $cell name master connections
  if {[string match DFFHQN* $master]} {
    set inst_name [irq_escaped "register_file/$name"]
    set master [string map {DFFHQNx1 SDFHx1} $master]
  } else {
    set inst_name "register_file/irq_gate_[incr count]"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 986 "irq: $inst_name of $master could not be created"
  }
  lappend cells $inst
  foreach {pin target} $connections {
    lassign $target kind key
    if {$kind eq "net"} {
      if {![dict exists $nets $key]} {
        dict set nets $key [odb::dbNet_create $block "register_file/irq_net_$key"]
      }
      set net [dict get $nets $key]
    } elseif {$key eq "clock"} {
      continue
    } elseif {$key eq "irq"} {
      set net [odb::dbNet_create $block register_file/irq_level]
    } elseif {[dict exists $outputs $key]} {
      set net [dict get $outputs $key]
    } elseif {[dict exists $taps $key]} {
      set net [dict get $taps $key]
    } else {
      utl::error FLW 987 "irq: port $key of the new logic has no net"
    }
    [$inst findITerm $pin] connect $net
  }
}
set buffer [odb::dbInst_create $block [$output_buffer getMaster] irq_output]
[$buffer findITerm A] connect [$block findNet register_file/irq_level]
[$buffer findITerm Y] connect $irq_net
lappend cells $buffer
utl::info FLW 988 "irq: [llength $cells] cells added, [dict size $changed] pins of released cells moved to new nets"

# each new cell starts at the mean of the released cells that it connects,
# and of new cells once those are placed; the buffer stands at the port
proc irq_neighbours {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $placed $neighbour]} {
        lappend points [dict get $placed $neighbour]
      }
    }
  }
  return $points
}

set new [dict create]
foreach inst $cells {
  dict set new $inst 1
}
set placed [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new $inst] && [$inst isPlaced]} {
    dict set placed $inst [$inst getLocation]
  }
}
dict set placed $buffer [list [expr {[$model xMax] + 2 * $dbu}] [expr {$track - $dbu / 4}]]
for {set round 0} {$round < 4} {incr round} {
  set placed_now $placed
  foreach inst $cells {
    if {$inst eq $buffer} continue
    set points [irq_neighbours $inst $placed_now]
    if {![llength $points]} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set placed $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $cells {
  if {![dict exists $placed $inst]} {
    utl::error FLW 989 "irq: [$inst getName] has no placed neighbour"
  }
  $inst setLocation {*}[dict get $placed $inst]
  $inst setPlacementStatus PLACED
}


# room: the new logic stands together in one box about the mean of its
# cells' targets, grown until the fill in it covers two and a half times
# their area, so that few rows of the register file change; the buffer
# stands in a box of its own at the port. The fill in both boxes goes,
# every other cell is locked while the new ones are legalized, and the
# gaps are filled again after the route
proc irq_fill {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]}
}

set area 0
set cx 0
set cy 0
set logic [lsearch -all -inline -not -exact $cells $buffer]
foreach inst $logic {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  lassign [dict get $placed $inst] x y
  set cx [expr {$cx + double($x) / [llength $logic]}]
  set cy [expr {$cy + double($y) / [llength $logic]}]
}
set fills {}
foreach inst [$block getInsts] {
  if {[irq_fill $inst]} {
    lappend fills $inst
  }
}
for {set half [expr {2 * $dbu}]} {1} {set half [expr {$half + $dbu / 2}]} {
  set room 0
  set inside {}
  foreach inst $fills {
    set box [$inst getBBox]
    if {[$box xMin] >= $cx - $half && [$box xMax] <= $cx + $half && [$box yMin] >= $cy - $half && [$box yMax] <= $cy + $half} {
      set room [expr {$room + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
      lappend inside $inst
    }
  }
  if {$room >= 2.5 * $area} break
  if {$half > 20 * $dbu} {
    utl::error FLW 979 "irq: no room for the new logic within 20 um of its mean"
  }
}
foreach inst $logic {
  lassign [dict get $placed $inst] x y
  set x [expr {int(max($cx - $half, min($cx + $half - [[$inst getMaster] getWidth], $x)))}]
  set y [expr {int(max($cy - $half, min($cy + $half - [[$inst getMaster] getHeight], $y)))}]
  $inst setLocation $x $y
}
lassign [dict get $placed $buffer] bx by
set removed $inside
foreach inst $fills {
  set box [$inst getBBox]
  if {abs([$box xMin] - $bx) < $dbu && abs([$box yMin] - $by) < $dbu / 2} {
    lappend removed $inst
  }
}
utl::info FLW 978 "irq: the new logic in a box of [format %.1f [expr {2.0 * $half / $dbu}]] um about\
  ([format %.2f [expr {$cx / $dbu}]], [format %.2f [expr {$cy / $dbu}]]) um"
set removed_names [lmap inst $removed {$inst getName}]
foreach inst $removed {
  odb::dbInst_destroy $inst
}
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new $inst]} continue
  dict set statuses $inst [$inst getPlacementStatus]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
# a site of room on each side of a new cell, since a new cell that abutted
# a released flop left that flop's D pin without an access point (DRT-1231)
foreach inst $cells {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement -max_displacement {20 10}
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
utl::info FLW 990 "irq: [llength $removed] fill cells removed beside the new cells"

# a tapped net that the flow buffered is read from the buffered copy whose
# driver stands nearest the new pin, so that the long trunks of the reset,
# address and data nets keep their loads and wires
proc irq_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend copies [$output getNet]
      }
    }
  }
  return $copies
}

# each sink of a copy costs a micron, since a net with a new pin is routed
# again whole, and a flop ten: an SE net routed again left the D pins of
# its released flops beside the new logic without access points (DRT-1231)
proc irq_cost {net} {
  set cost 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    incr cost [expr {[$master isSequential] ? 10 : 1}]
  }
  expr {$cost * [[ord::get_db_block] getDbUnitsPerMicron]}
}
set retapped 0
dict for {port net} $taps {
  set copies [irq_copies $net]
  if {[llength $copies] == 1} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $new $inst]} continue
    lassign [$inst getLocation] x y
    set best ""
    foreach copy $copies {
      set driver [$copy getITerms]
      foreach candidate $driver {
        if {[$candidate isOutputSignal]} {
          lassign [[$candidate getInst] getLocation] dx dy
          set distance [expr {abs($dx - $x) + abs($dy - $y) + [irq_cost $copy]}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $copy]
          }
        }
      }
    }
    if {$best ne "" && [lindex $best 1] ne $net} {
      $iterm disconnect
      $iterm connect [lindex $best 1]
      incr retapped
    }
  }
}
utl::info FLW 993 "irq: $retapped new pins read a buffered copy of their net"

# clocks: each new flop joins the nearest register clock leaf
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_reg_clk [$net getName]]} {
    lappend leaves [list $net [[irq_driver $net] getInst]]
  }
}
set flops [lsearch -all -inline -regexp [lmap inst $cells {$inst getName}] {^register_file/.*\$_}]
foreach name $flops {
  set flop [$block findInst $name]
  lassign [$flop getLocation] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y) + 2 * $dbu * [llength [$net getITerms]]}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  [$flop findITerm CLK] connect [lindex $best 1]
  dict set changed $name "clock [[lindex $best 1] getName]"
}

# scan: the new flops join the register domain's chain ahead of the
# released flop nearest to them, in order of distance from its predecessor
set cx 0
set cy 0
foreach name $flops {
  lassign [[$block findInst $name] getLocation] x y
  set cx [expr {$cx + $x / [llength $flops]}]
  set cy [expr {$cy + $y / [llength $flops]}]
}
set next ""
foreach inst [$block getInsts] {
  if {[dict exists $new $inst] || ![string match register_file/* [$inst getName]]} continue
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![string match *_reg_clk [$clock getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $cx) + abs($y - $cy)}]
  if {$next eq "" || $distance < [lindex $next 0]} {
    set next [list $distance $inst]
  }
}
set next [lindex $next 1]
set chain_net [[$next findITerm SI] getNet]

# the scan enable from the copy of its tree nearest the new flops, so that
# a long enable net of the register file keeps its wires
proc irq_root {net} {
  while 1 {
    set driver [irq_driver $net]
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]]} {
      return $net
    }
    set net $input
  }
}

set enable ""
foreach copy [irq_copies [irq_root [[$next findITerm SE] getNet]]] {
  set driver [irq_driver $copy]
  lassign [[$driver getInst] getLocation] dx dy
  set distance [expr {abs($dx - $cx) + abs($dy - $cy) + [irq_cost $copy]}]
  if {$enable eq "" || $distance < [lindex $enable 0]} {
    set enable [list $distance $copy]
  }
}
set enable [lindex $enable 1]
utl::info FLW 977 "irq: scan enable from [$enable getName], [llength [$enable getITerms]] pins"
lassign [[[irq_driver $chain_net] getInst] getLocation] px py
set order {}
set left $flops
while {[llength $left]} {
  set best ""
  foreach name $left {
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $name $x $y]
    }
  }
  lassign $best distance name px py
  lappend order $name
  set left [lsearch -all -inline -not -exact $left $name]
}
set previous $chain_net
foreach name $order {
  set flop [$block findInst $name]
  [$flop findITerm SI] connect $previous
  [$flop findITerm SE] connect $enable
  set previous [[$flop findITerm QN] getNet]
}
[$next findITerm SI] disconnect
[$next findITerm SI] connect $previous
dict set changed [$next getName] "SI now on [$previous getName]"
utl::info FLW 991 "irq: [llength $order] flops stitched ahead of [$next getName]"

# every net with a new or moved pin is routed again
set routed {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend routed [$net getName]
    }
  }
}
foreach {name port} $replaced {
  lappend routed $name
}
lappend routed [$chain_net getName] [$previous getName] irq

# released flops within 2 um of the new logic have their small signal nets
# routed again too: the ECO's route, ripping up such a flop's untouched D
# net beside the new wires, found no access point for its pin (DRT-1231,
# register_file/fill_state[0], in three runs of the route)
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach inst $logic {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin] - 2 * $dbu)}]
  set y0 [expr {min($y0, [$box yMin] - 2 * $dbu)}]
  set x1 [expr {max($x1, [$box xMax] + 2 * $dbu)}]
  set y1 [expr {max($y1, [$box yMax] + 2 * $dbu)}]
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[dict exists $new $inst] || ![[$inst getMaster] isSequential]} continue
  set box [$inst getBBox]
  if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
  incr neighbours
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 10} {
      lappend routed [$net getName]
    }
  }
}
utl::info FLW 976 "irq: $neighbours released flops beside the new logic"
set routed [lsort -unique $routed]
kit_write_list $::env(KIT_FOLDER)/changed_nets.txt $routed
kit_write_list $::env(KIT_FOLDER)/new_cells.txt [lmap inst $cells {$inst getName}]
kit_write_list $::env(KIT_FOLDER)/rewired_cells.txt [lsort [dict keys $changed]]
kit_write_list $::env(KIT_FOLDER)/removed_fill.txt $removed_names
utl::info FLW 992 "irq: [llength $routed] nets to route again"

global_connect
check_placement
write_db $::env(RESULTS_DIR)/irq_1_patch.odb
