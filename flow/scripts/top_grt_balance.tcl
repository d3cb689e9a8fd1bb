# The tree step balances its groups on placement estimates, which take a
# clock wire at M5's resistance; routed, a branch of repeaters came out up
# to 180 ps faster while a chain of delay cells stayed as it was, so the
# second bus stage's registers were clocked 208 ps after the first's against
# a data path of 120 ps. The groups are balanced again here on the router's
# parasitics, at the slow corner alone, and the new cells routed in the same
# incremental round. Delay cells come out of a group that lies ahead.
source $::env(EFATE_CORR_HOOKS)/top_clock_lib.tcl

set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set insertion [top_view_insertion $::env(CORR_SLICE_VIEWS)/corr_slice_SS.lib]
set step 10.0

proc top_routed_arrivals {groups} {
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
  set arrivals {}
  foreach group $groups {
    lassign $group family name net offset clock
    lappend arrivals [expr {[top_mean_arrival $net slow $clock] + $offset}]
  }
  return $arrivals
}

proc top_report_arrivals {groups arrivals} {
  foreach group $groups arrival $arrivals {
    lassign $group family name net offset
    utl::info FLW 981 [format "grt balance: %-22s arrival %6.1f ps at SS" $name [expr {$arrival - $offset}]]
  }
}

global_route -start_incremental
set groups [top_clock_groups $insertion]
set arrivals [top_routed_arrivals $groups]
top_report_arrivals $groups $arrivals

# the top's core registers as a whole first, then their roots, as the tree
# step does; a group's delay cells stand in front of its buffer
set added 0
set removed 0
foreach phase [list \
  [lsearch -all -inline -not -regexp $groups {clock_root_(west|midpoint|east) }] \
  [lsearch -all -inline -not -regexp $groups {clock_registers }]] {
  set arrivals [top_routed_arrivals $phase]
  set target [dict create]
  foreach group $phase arrival $arrivals {
    set family [lindex $group 0]
    if {![dict exists $target $family] || $arrival > [dict get $target $family]} {
      dict set target $family $arrival
    }
  }
  for {set round 0} {$round < 30} {incr round} {
    set changed 0
    foreach group $phase arrival $arrivals {
      lassign $group family name
      set input [[$block findInst $name] findITerm A]
      set behind [expr {[dict get $target $family] - $arrival}]
      if {$behind > $step} {
        for {set count 0} {$count < max(1, int($behind / 60.0))} {incr count} {
          incr added
          top_delay_buffer $input ${name}_delay_routed_$added
        }
        incr changed
      } elseif {$behind < -$step && [top_delay_remove $input]} {
        incr removed
        incr changed
      }
    }
    if {!$changed} break
    set arrivals [top_routed_arrivals $phase]
  }
}

detailed_placement
global_connect
global_route -end_incremental
set arrivals [top_routed_arrivals $groups]
top_report_arrivals $groups $arrivals
utl::info FLW 982 "grt balance: $added delay buffers put in, $removed taken out"
