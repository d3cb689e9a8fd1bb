# one corner a session, as sign-off reads the views
set corner $::env(EFATE_CORR_CORNER)
set libraries(SS) $::env(WC_NLDM_LIB_FILES)
set libraries(TT) $::env(TC_NLDM_LIB_FILES)
set libraries(FF) $::env(BC_NLDM_LIB_FILES)
foreach file [concat $libraries($corner) $::env(CORR_SLICE_VIEWS)/corr_slice_$corner.lib] {
  read_liberty $file
}
read_db $::env(EFATE_CORR_ODB)
set ::clock_tree_built 1
read_sdc $::env(EFATE_CORR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {$::env(EFATE_CORR_PARASITICS) eq "global_routing"} {
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

source $::env(EFATE_CORR_HOOKS)/top_clock_lib.tcl

proc top_spread {name pins offset} {
  set arrivals {}
  set slews {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string is alpha $arrival]} continue
    lappend arrivals [expr {$arrival + $offset}]
    lappend slews [get_property $pin slew_max_rise]
  }
  set count [llength $arrivals]
  set mean [expr {[tcl::mathfunc::sum {*}$arrivals] / $count}]
  puts [format "%-22s %5d pins: arrival mean %6.1f, min %6.1f, max %6.1f, skew %5.1f ps; slew max %5.1f ps" \
    $name $count $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [tcl::mathfunc::max {*}$slews]]
}
proc tcl::mathfunc::sum {args} {
  return [tcl::mathop::+ {*}$args]
}

set insertion [top_view_insertion $::env(CORR_SLICE_VIEWS)/corr_slice_$corner.lib]
set partitions [get_pins -of_objects [get_cells -filter "ref_name == corr_slice"] -filter "direction == input && name == core_clk"]
puts "$corner: partition insertion from the view $insertion ps"
top_spread "partition pins" $partitions 0.0
top_spread "partition registers" $partitions $insertion
foreach clock {core_clk reg_clk bus_clk} {
  top_spread "$clock registers" [all_registers -clock $clock -clock_pins] 0.0
}

puts "$corner: setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps;\
  hold WNS [format %.1f [sta::worst_slack -min]] ps, TNS [format %.1f [sta::total_negative_slack -min]] ps"
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded
