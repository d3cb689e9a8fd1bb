set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(EFATE_CORR_HOOKS)/top_clock_lib.tcl

set insertion [top_view_insertion $::env(CORR_SLICE_VIEWS)/corr_slice_SS.lib]
set groups [top_clock_groups $insertion]

# balance each family's groups to its latest one at the slow corner with
# small delay buffers in front of each early group; first the top's core
# registers as a whole, then their roots. With both corners loaded the
# register clock carries the slow corner's latency at the fast corner too,
# so only the slow corner's arrivals are right here. The target stays as
# measured at the start of a phase, so that a buffer that overshoots does
# not raise it.
set_propagated_clock [all_clocks]
set step 10.0
set added [dict create]
proc top_arrivals {groups} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  foreach group $groups {
    lassign $group family name net offset clock
    lappend arrivals [expr {[top_mean_arrival $net slow $clock] + $offset}]
  }
  return $arrivals
}
foreach phase [list \
  [lsearch -all -inline -not -regexp $groups {clock_root_(west|midpoint|east) }] \
  [lsearch -all -inline -not -regexp $groups {clock_registers }]] {
  set arrivals [top_arrivals $phase]
  set target [dict create]
  foreach group $phase arrival $arrivals {
    set family [lindex $group 0]
    if {![dict exists $target $family] || $arrival > [dict get $target $family]} {
      dict set target $family $arrival
    }
  }
  for {set round 0} {$round < 30} {incr round} {
    set early 0
    foreach group $phase arrival $arrivals {
      lassign $group family name
      set behind [expr {[dict get $target $family] - $arrival}]
      if {$behind > $step} {
        # a delay buffer gives 15 to 30 ps here; far behind, several go in at once
        for {set count 0} {$count < max(1, int($behind / 60.0))} {incr count} {
          dict incr added $name
          top_delay_buffer [[$block findInst $name] findITerm A] ${name}_delay_[dict get $added $name]
        }
        incr early
      }
    }
    if {!$early} break
    set arrivals [top_arrivals $phase]
  }
}
foreach group $phase arrival $arrivals {
  lassign $group family name net offset
  utl::info FLW 972 [format "cts: %-20s arrival %6.1f ps at SS, %2d delay buffers" $name \
    [expr {$arrival - $offset}] \
    [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]]
}

# in test the clock mux passes the core clock straight to the register
# domain; its test input is delayed as much as the divider delays the
# functional one, so that shift and capture between the register and core
# domains see the skew of mission mode
set mux [$block findInst clock_reset/reg_clock_mux/mux_cell]
set test_input [$mux findITerm A1]
set test_pin [get_pins clock_reset/reg_clock_mux/mux_cell/A1]
set functional_pin [get_pins clock_reset/reg_clock_mux/mux_cell/B1]
set count 0
for {set round 0} {$round < 20} {incr round} {
  estimate_parasitics -placement
  set lag [expr {[get_property $functional_pin arrival_max_rise] - [get_property $test_pin arrival_max_rise]}]
  if {$lag < $step} break
  incr count
  top_delay_buffer $test_input clock_test_delay_$count
}
utl::info FLW 973 [format "cts: clock mux test input behind %d delay buffers, %+.1f ps from the functional input" \
  $count [expr {-$lag}]]
detailed_placement

# port budgets count from the built tree's mean arrival, so the SDC is
# read again before the repair
set ::clock_tree_built 1
source $::env(EFATE_CORR_FLOW_SDC)
set_propagated_clock [all_clocks]

global_connect
estimate_parasitics -placement
repair_timing_helper -setup

# hold with both corners loaded, so that no hold buffer breaks setup at the
# slow corner. Here the register clock takes the slow corner's latency at
# the fast corner too: hold into and out of it is left to the next step, at
# the fast corner alone. The platform bars the delay cells with the other
# xp67 cells; one of them gives the hold delay of several small buffers,
# and this session sees setup at the slow corner. With plain buffers only,
# the hold buffers rose from 1,365 to 2,301, and global route, which had
# reached no overflow, ended with 765 next to the bus's middle stage.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_false_path -hold -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk]
repair_timing_helper -hold
unset_path_exceptions -hold -to [get_clocks reg_clk]
unset_path_exceptions -hold -from [get_clocks reg_clk]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
