read_db $::env(CORR_SLICE_ODB)
if {[info exists ::env(CORR_SLICE_CASE)]} {
  source $::env(CORR_SLICE_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# outline 2:1, taller than wide, and the flow's layers
set ratio [expr {[$core dy] / double([$core dx])}]
if {abs($ratio - 2.0) > 0.01} {
  lappend failures "outline: core is [format %.3f $ratio]:1, not 2:1 taller than wide"
}
if {$::env(MAX_ROUTING_LAYER) ne "M5"} {
  lappend failures "layers: the flow routes up to $::env(MAX_ROUTING_LAYER), not M5"
}
set top_level [[[[ord::get_db] getTech] findLayer M5] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend failures "layers: [$net getName] has a strap on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# utilization: cells, taps and macros over the core, 53% on the final placement
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {$utilization > 55 || $utilization < 45} {
  lappend failures "utilization: [format %.1f $utilization]% is outside 45 to 55% (53% final)"
}

# pins: every signal pin on the north edge, at most on M5
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top_level} {
        lappend failures "pins: [$bterm getName] on [[$box getTechLayer] getName]"
      }
      if {$supply && [[$box getTechLayer] getName] ne "M5"} {
        lappend failures "pins: supply [$bterm getName] on [[$box getTechLayer] getName], not on the M5 straps"
      }
      if {!$supply && [$box yMax] != [$die yMax]} {
        lappend failures "pins: [$bterm getName] is not on the north edge"
      }
    }
  }
}

# macros: chip buffers flush west and mirrored, LTA banks flush east, both
# near the north edge; register files in the south half; keep-outs around all
# in each column of two, the upper macro's top is within 10 um of the core's
set north_limit [expr {10.0 * $dbu + [[[ord::get_db] findMaster fakeram_256x64] getHeight]}]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
set keepouts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$master eq "fakeram_256x64"} {
    set west [string match *buffer* $name]
    set want [expr {$west ? "MY" : "R0"}]
    if {$orient ne $want} {
      lappend failures "macros: $name is $orient, not $want with its pins inward"
    }
    if {$west && [$box xMin] != [$core xMin] || !$west && abs([$box xMax] - [$core xMax]) > 0.1 * $dbu} {
      lappend failures "macros: $name is not flush with the [expr {$west ? "west" : "east"}] edge"
    }
    if {[$core yMax] - [$box yMax] > $north_limit} {
      lappend failures "macros: $name is not near the north edge"
    }
  } elseif {$master eq "fakeregfile_32x46"} {
    if {[$box yMax] > ([$core yMin] + [$core yMax]) / 2} {
      lappend failures "macros: $name is not in the south half"
    }
  }

  # the pin face carries a soft blockage
  set face [expr {$orient eq "MY" ? [$box xMax] : [$box xMin]}]
  set found 0
  foreach region $soft {
    if {([$region xMin] == $face || [$region xMax] == $face) &&
        [$region yMin] <= [$box yMin] && [$region yMax] >= [$box yMax]} {
      set found 1
    }
  }
  if {!$found} {
    lappend failures "keep-outs: $name has no soft blockage on its pin face"
  }
  lappend keepouts [list $name [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
# global placement may still overlap the halos, which legalization clears,
# so cells are held to them only on a legal placement
set placed_cells [$block getInsts]
if {[info exists ::env(CORR_SLICE_GLOBAL)]} {
  set placed_cells {}
}
foreach inst $placed_cells {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      lappend failures "keep-outs: [$inst getName] sits in the halo of $name"
    }
  }
}

# scan: every flop a scan flop, on one of the chains, chains of equal length
proc corr_slice_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend failures "scan: [$inst getName] ($master) is not a scan flop"
  }
  if {[string match SDFH* $master]} {
    incr flops
  }
}
set chained 0
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend failures "scan: chain $chain has no ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  while 1 {
    set loads [corr_slice_loads $net]
    if {[llength $loads] != 1} {
      lappend failures "scan: chain $chain forks or stops after $length flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        lappend failures "scan: chain $chain ends on $item"
      }
      break
    }
    incr length
    set last [$item getName]
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL" || $length > $flops} {
      lappend failures "scan: chain $chain breaks at [$item getName]"
      break
    }
  }
  if {[string match -nocase *sync* $last]} {
    lappend failures "scan: chain $chain ends on the synchronizer stage $last"
  }
  lappend lengths $length
  incr chained $length
}
if {[llength $lengths] != $::env(SCAN_CHAINS) || $chained != $flops} {
  lappend failures "scan: [llength $lengths] chains hold $chained of $flops scan flops"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend failures "scan: chain lengths [join $lengths {, }] differ by more than one"
}

if {[llength $failures]} {
  set shown {}
  foreach failure $failures {
    set kind [lindex [split $failure :] 0]
    dict incr shown $kind
    if {[dict get $shown $kind] <= 5} {
      puts "FAIL $failure"
    }
  }
  dict for {kind count} $shown {
    if {$count > 5} {
      puts "FAIL $kind: [expr {$count - 5}] more"
    }
  }
  utl::error FLW 941 "corr_slice targets: [llength $failures] failures on [file tail $::env(CORR_SLICE_ODB)]"
}
puts "corr_slice targets: utilization [format %.1f $utilization]%, chains of [join $lengths {, }] flops; passed"
