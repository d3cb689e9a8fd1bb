source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set results $::env(CORR_SLICE_ECO_RESULTS)
file mkdir $results

# timing with the routed wires, the tree built and scan_en free, as in the
# flow; margins cover the difference to sign-off's extraction
set ::clock_tree_built 1
source [file join $::env(CORR_SLICE_CONSTRAINTS) corr_slice_flow.sdc]
set_propagated_clock [all_clocks]

# parasitics come from a session of their own, since extraction drops the
# router's patches from the wires of the session's database; each corner
# reads them, since read once the fast corner's hold came out wrong
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/eco_before.spef
}
foreach corner $::env(CORNERS) {
  puts "eco: $corner setup WNS [format %.1f [sta::worst_slack -corner $corner -max]] ps,\
    hold WNS [format %.1f [sta::worst_slack -corner $corner -min]] ps"
}

# cells as they stand, so that only new and resized ones move
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# the resizer's edits notify the global router, which must be set up for
# them even though the routing is done by the detailed router alone
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 5 -verbose

foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# nets whose pins were added, resized or moved lose their wires
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}

# and so do the nets of the markers that the detailed router left
set report [open [file join $::env(REPORTS_DIR) 5_route_drc.rpt]]
foreach line [split [read $report] \n] {
  foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
    dict set changed $name [$block findNet $name]
  }
}
close $report
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 951 "eco: [dict size $changed] nets to route again"
write_db $results/eco_edited.odb
write_sdc -no_timestamp $results/eco_edited.sdc
