set block [ord::get_db_block]
set clock_root [[$block findBTerm core_clk] getNet]

# leaf nets of the ungated tree: reached from the root through clock
# buffers only, and driving register clock pins
proc corr_slice_clock_leaves {root} {
  set leaves {}
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } elseif {[string match SDFH* $master]} {
          incr registers
        }
      }
      if {$registers > 0 && $net ne $root} {
        lappend leaves $net
      }
    }
    set front $next
  }
  return $leaves
}

proc corr_slice_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

set leaves [corr_slice_clock_leaves $clock_root]
if {![llength $leaves]} {
  utl::error FLW 932 "cts: no leaf net of the register tree under [$clock_root getName]"
}

# each memory clock pin (25 fF) gets a clock buffer of its own beside it,
# a sibling of the nearest leaf buffer: the macro then sees the registers'
# latency and a sharp edge, and the leaf keeps its load
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set count 0
foreach entry $::corr_slice_macro_clock_pins {
  lassign $entry name pin
  set inst [$block findInst $name]
  set box [[$inst findITerm $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach net $leaves {
    lassign [corr_slice_driver_location $net] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set buffer [odb::dbInst_create $block $clock_buffer "clkbuf_macro_$count"]
  set net [odb::dbNet_create $block "clknet_macro_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  [$inst findITerm $pin] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 933 "cts: $name/$pin on clkbuf_macro_$count from [$parent getName]"
  incr count
}

# a leaf buffer of a gated branch can land far from its sinks when they
# lie in two groups (a trial of the wider grid put one 64 um from six of
# its seven flops, and their clock pins read 69.8 ps at TT against 60):
# such a buffer moves to the middle of its sinks' bounding box, which
# halves its longest branch, and the placer legalizes it below
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } else {
      lappend sinks [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || ![llength $sinks]} continue
  set leaf 1
  foreach sink $sinks {
    if {![string match SDFH* [[$sink getMaster] getName]]} {
      set leaf 0
    }
  }
  if {!$leaf} continue
  lassign [$driver getLocation] dx dy
  set far 0
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    lappend xs $x
    lappend ys $y
    set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
  }
  if {$far <= 35 * [$block getDbUnitsPerMicron]} continue
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  $driver setLocation $x $y
  utl::info FLW 934 "cts: [$driver getName] moved to the middle of its [llength $sinks] sinks, farthest was\
    [expr {$far / double([$block getDbUnitsPerMicron])}] um away"
  incr moved
}
utl::info FLW 935 "cts: $moved leaf buffers moved to their sinks"

# the tree builder can hang a register on an inner net of the tree, one
# that drives the next level's buffers, and with them the memories' clock
# buffers, across the branch: built for buffer inputs, such a net reached
# collect/index[0] 53 um from its driver at 68.5 ps at TT, against the
# register clock pins' 60 ps. Each register on a net that also drives two
# or more buffers gets a BUFx4 of its own beside it, which puts it at the
# leaves' depth; the repair below sees its new latency, and the placer
# legalizes the buffer
set leaf_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set hung 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffer_driven 0
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set buffer_driven [string match BUF* $master]
    } elseif {[string match BUF* $master]} {
      incr buffers
    } elseif {[string match SDFH* $master]} {
      lappend registers $iterm
    }
  }
  if {!$buffer_driven || $buffers < 2} continue
  foreach iterm $registers {
    set inst [$iterm getInst]
    set buffer [odb::dbInst_create $block $leaf_buffer "clkbuf_register_$hung"]
    set leaf [odb::dbNet_create $block "clknet_register_$hung"]
    $leaf setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 914 "cts: [$inst getName] on [$net getName] with $buffers buffers takes clkbuf_register_$hung"
    incr hung
  }
}
utl::info FLW 915 "cts: $hung registers on inner tree nets took a leaf buffer"

source [file join $::env(CORR_SLICE_HOOKS) corr_slice_global_connect.tcl]

# port budgets count from the built tree's mean arrival, so the SDC is
# read again before the repair
set ::clock_tree_built 1
source [file join $::env(CORR_SLICE_CONSTRAINTS) corr_slice_flow.sdc]
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
source [file join $::env(CORR_SLICE_HOOKS) clock_path_limit.tcl]
source [file join $::env(CORR_SLICE_HOOKS) corr_slice_cts_split.tcl]
corr_slice_split_slow_nets [corr_slice_clock_path_limit]
repair_timing_helper
detailed_placement
check_placement -verbose
source [file join $::env(CORR_SLICE_HOOKS) corr_slice_global_connect.tcl]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
