source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CORR_SLICE_ODB)
if {[info exists ::env(CORR_SLICE_CASE)]} {
  source $::env(CORR_SLICE_CASE)
}

set block [ord::get_db_block]
set failures {}

# constraints: every name matches, and nothing is left unconstrained
set sdc $::env(CORR_SLICE_SDC)
set ::corr_slice_unmatched {}
rename ::sta::sta_warn ::corr_slice_sta_warn
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::corr_slice_unmatched "STA-$id $message"
  }
  ::corr_slice_sta_warn $id $message
}
if {[catch {read_sdc $sdc} message]} {
  lappend failures "sdc: [file tail $sdc] does not read: $message"
}
rename ::sta::sta_warn {}
rename ::corr_slice_sta_warn ::sta::sta_warn
foreach warning $::corr_slice_unmatched {
  lappend failures "sdc: [file tail $sdc] names nothing: $warning"
}

# OpenSTA passes no edge through a clock gate whose SE is held at 1, so
# the shift constraints are held to their names only
if {![info exists ::env(CORR_SLICE_NAMES_ONLY)]} {
  if {![check_setup -verbose]} {
    lappend failures "sdc: [file tail $sdc] leaves endpoints, inputs or outputs unconstrained"
  }
}

# placement; after global placement the cells are not legal yet, and only
# the macros below are judged
if {[info exists ::env(CORR_SLICE_GLOBAL)]} {
  puts "corr_slice check: cells not legalized on [file tail $::env(CORR_SLICE_ODB)], macros judged alone"
} elseif {[catch {check_placement -verbose} message]} {
  lappend failures "placement: check_placement fails ($message)"
}

# macros: placed and fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name at ($x, $y) is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) &&
        min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
      lappend failures "macro: [$first getName] overlaps [$second getName]"
    }
  }
}

# supply: every pin on a net of its kind, and each net's grid connected
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open > 10} {
  lappend failures "supply: [expr {$open - 10}] more supply pins off their nets"
}
# cells off their rows touch no rail before legalization, so the grid alone
# is judged then
set grid_options {}
if {[info exists ::env(CORR_SLICE_GLOBAL)]} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend failures "supply: $net fails check_power_grid ($message)"
  }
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
  utl::error FLW 931 "corr_slice check: [llength $failures] failures on [file tail $::env(CORR_SLICE_ODB)]"
}
puts "corr_slice check: [file tail $::env(CORR_SLICE_ODB)] with [file tail $sdc] passed"
