set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sinks below a clock net, through the tree's buffers
proc top_clock_sinks {net} {
  set sinks {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          # the builder's dummy loads drive nothing
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } else {
          lappend sinks [list $net $iterm]
        }
      }
    }
    set front $next
  }
  return $sinks
}

# mean late arrival at the sinks below a net, by the nets that feed them
proc top_mean_arrival {net} {
  set sum 0.0
  set count 0
  foreach leaf [lsort -unique [lmap sink [top_clock_sinks $net] { [lindex $sink 0] getName }]] {
    foreach pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
      if {[string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# the partition's registers lie the insertion delay of its view behind
# its clock pin
proc top_view_insertion {lib} {
  set file [open $lib r]
  set text [read $file]
  close $file
  if {![regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> delay]} {
    utl::error FLW 971 "cts: no clock insertion delay of core_clk in $lib"
  }
  return $delay
}
set insertion [top_view_insertion $::env(CORR_SLICE_VIEWS)/corr_slice_SS.lib]

# groups of sinks, each behind the buffer that a delay goes in front of:
# the taps to the partitions, the roots of the top's core registers, and
# the divider ahead of the register clock
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clock_tap_[0-9]+$} $name]} {
    lappend groups [list $name [[$inst findITerm Y] getNet] $insertion]
  } elseif {[regexp {^clock_root_(west|midpoint|east)$} $name]} {
    lappend groups [list $name [[$inst findITerm Y] getNet] 0.0]
  }
}
set register_clock [[[$block findInst clock_reset/reg_clock_mux/mux_cell] findITerm Y] getNet]
lappend groups [list clock_root_divider $register_clock 0.0]

proc top_delay_buffer {inst index} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set net [$input getNet]
  set name [$inst getName]_delay_$index
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  lassign [$inst getLocation] x y
  $delay setOrient [$inst getOrient]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  $input disconnect
  [$delay findITerm A] connect $net
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$delay findITerm Y] connect $output
  $input connect $output
}

# balance the groups to the latest one at the slow corner, a small buffer
# at a time in front of each early group
set_propagated_clock [all_clocks]
set step 8.0
set added [dict create]
for {set round 0} {$round < 40} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  foreach group $groups {
    lassign $group name net offset
    lappend arrivals [expr {[top_mean_arrival $net] + $offset}]
  }
  set target [tcl::mathfunc::max {*}$arrivals]
  set early 0
  foreach group $groups arrival $arrivals {
    set name [lindex $group 0]
    if {$arrival < $target - $step} {
      dict incr added $name
      top_delay_buffer [$block findInst $name] [dict get $added $name]
      incr early
    }
  }
  if {!$early} break
}
foreach group $groups arrival $arrivals {
  set name [lindex $group 0]
  utl::info FLW 972 [format "cts: %-20s arrival %6.1f ps at SS, %2d delay buffers" $name $arrival \
    [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]]
}
detailed_placement

# port budgets count from the built tree's mean arrival, so the SDC is
# read again before the repair
set ::clock_tree_built 1
source $::env(EFATE_CORR_FLOW_SDC)
set_propagated_clock [all_clocks]

# with both corners loaded, the register clock takes the slow corner's
# latency at the fast one too, and hold repair would pad hundreds of paths
# into it that are met; those are repaired at the fast corner alone in the
# next step
set_false_path -hold -to [get_clocks reg_clk]
global_connect
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
