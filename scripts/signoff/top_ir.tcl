read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net_name $::env(CHECK_NET)
set supply_net [$block findNet $net_name]
if {$supply_net eq "NULL"} {
  puts "missing_net $net_name"
  exit 1
}

# kit resistances: metals by routing level, cuts by name
set metals {}
set cuts {}
set file [open $::env(CHECK_RESISTANCE) r]
while {[gets $file line] >= 0} {
  lassign $line kind key ohms
  if {$kind eq "metal"} { dict set metals $key $ohms }
  if {$kind eq "cut"} { dict set cuts $key $ohms }
}
close $file
set resistance {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] eq "ROUTING" && [dict exists $metals [$layer getRoutingLevel]]} {
    dict set resistance $name [dict get $metals [$layer getRoutingLevel]]
  } elseif {[$layer getType] eq "CUT" && [dict exists $cuts $name]} {
    dict set resistance $name [dict get $cuts $name]
  } else {
    continue
  }
  $layer setResistance [dict get $resistance $name]
  puts "resistance $name [dict get $resistance $name]"
}

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(CHECK_VOLTS) }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# sources
set sources {}
set source_layers {}
set file [open $::env(CHECK_SOURCES) r]
while {[gets $file line] >= 0} {
  lappend sources $line
  dict set source_layers [lindex $line 0] 1
}
close $file

# one pass over the net's wires: layers in use, landing vias, strap shapes
set used {}
set landings {}
set straps {}
foreach wire [$supply_net getSWires] {
  foreach shape [$wire getWires] {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
      foreach box [$via getBoxes] { dict set used [[$box getTechLayer] getName] 1 }
      if {[[$via getBottomLayer] getName] eq $::env(CHECK_LANDING_BOTTOM)
          && [[$via getTopLayer] getName] eq $::env(CHECK_LANDING_TOP)} {
        lappend landings [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      }
      continue
    }
    set name [[$shape getTechLayer] getName]
    dict set used $name 1
    if {[dict exists $source_layers $name]} {
      lappend straps [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
foreach port [$supply_net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set name [[$box getTechLayer] getName]
      dict set used $name 1
      if {[dict exists $source_layers $name]} {
        lappend straps [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set landings [lsort -unique $landings]
foreach name [dict keys $used] {
  if {![dict exists $resistance $name]} { puts "no_resistance $name" }
}

# top cells at the top run's power
set file [open $::env(CHECK_POWER) r]
set header [split [gets $file] \t]
set name_column [lsearch -exact $header instance]
set total_column [lsearch -exact $header total_w]
if {$name_column < 0 || $total_column < 0} {
  puts "power_header [join $header { }]"
  exit 1
}
set watts [dict create]
set number 1
while {[gets $file line] >= 0} {
  incr number
  set fields [split $line \t]
  set value [lindex $fields $total_column]
  if {[llength $fields] != [llength $header] || ![string is double -strict $value]} {
    puts "power_unparsed $number"
    exit 1
  }
  dict set watts [lindex $fields $name_column] $value
}
close $file

set partitions {}
set matched 0
set top_watts 0.0
set unpowered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] eq $::env(CHECK_PARTITION)} {
    lappend partitions $inst
    dict unset watts $name
    continue
  }
  if {![dict exists $watts $name]} {
    if {[incr unpowered] <= 5} { puts "unpowered_example $name" }
    continue
  }
  psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
  set top_watts [expr {$top_watts + [dict get $watts $name]}]
  dict unset watts $name
  incr matched
}
puts "top_cells $matched $top_watts $unpowered [dict size $watts]"
foreach name [lrange [dict keys $watts] 0 4] { puts "unknown_example $name" }

# partition loads: a small cell on M5 at each landing via of the net, so
# that each partition's current enters the grid where its own analysis is fed
set lef $::env(CHECK_WORK)/loads_$net_name.lef
set use [expr {[$supply_net getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
set file [open $lef w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
puts $file "MACRO check_load_$net_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.12 BY 0.12 ;"
puts $file "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;"
puts $file "    PORT\n      LAYER $::env(CHECK_LANDING_BOTTOM) ;\n        RECT 0 0 0.12 0.12 ;\n    END\n  END $net_name"
puts $file "END check_load_$net_name\nEND LIBRARY"
close $file
read_lef $lef
set master [[ord::get_db] findMaster check_load_$net_name]
set half [expr {round(0.06 * $dbu)}]

set loads 0
foreach inst $partitions {
  psm::set_inst_power $inst [sta::cmd_scene] 0.0
  set box [$inst getBBox]
  set points {}
  foreach point $landings {
    lassign $point x y
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      lappend points $point
    }
  }
  set name [string map {\\ {}} [$inst getName]]
  puts "partition $name [llength $points]"
  if {![llength $points]} continue
  set share [expr {$::env(CHECK_PARTITION_W) / [llength $points]}]
  foreach point $points {
    lassign $point x y
    set load [odb::dbInst_create $block $master check_load_[incr loads]]
    $load setLocation [expr {$x - $half}] [expr {$y - $half}]
    $load setPlacementStatus FIRM
    [$load findITerm $net_name] connect $supply_net
    psm::set_inst_power $load [sta::cmd_scene] $share
    puts "load check_load_$loads $name"
  }
}

# the solver feeds a net at its pins, so the pins' shapes stay as wires and
# one new pin holds a square of the strap's width at each source
set wire [odb::dbSWire_create $supply_net ROUTED]
foreach port [$supply_net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$supply_net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $supply_net check_source] }
set pin [odb::dbBPin_create $port]
set landed 0
foreach source $sources {
  lassign $source layer_name x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set strap ""
  foreach candidate $straps {
    lassign $candidate name x0 y0 x1 y1
    if {$name eq $layer_name && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set strap $candidate
      break
    }
  }
  if {$strap eq ""} {
    puts "unlanded $layer_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
    continue
  }
  lassign $strap name x0 y0 x1 y1
  set side [expr {min($x1 - $x0, $y1 - $y0) / 2}]
  odb::dbBox_create $pin [$tech findLayer $layer_name] [expr {max($x0, $x - $side)}] [expr {max($y0, $y - $side)}] \
    [expr {min($x1, $x + $side)}] [expr {min($y1, $y + $side)}]
  incr landed
}
puts "sources $landed"
if {!$landed} {
  exit 1
}
$pin setPlacementStatus FIRM

analyze_power_grid -net $net_name -voltage_file $::env(CHECK_WORK)/$net_name.voltage.csv
puts "solved $net_name"
