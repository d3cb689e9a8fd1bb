# hold on the new flops' inputs, one mode at the fast corner a session. In
# shift the register domain takes the core clock through its mux, so the
# READOUT bit, launched by the core tree straight into readout_previous,
# arrives before the register tree's later edge. Each new endpoint under
# the floor gets plain buffers ahead of its pin, one at a time, at most
# five; only the new cells move in legalization
source $::env(KIT_HOOKS)/kit_eco_lib.tcl
set folder $::env(KIT_FOLDER)
kit_read $::env(RESULTS_DIR)/$::env(IRQ_FROM).odb
set block [ord::get_db_block]
set cell [[ord::get_db] findMaster $::env(KIT_HOLD_BUFFER)]
if {$cell eq "NULL" || [lsearch -exact [kit_read_list $folder/banned.txt] $::env(KIT_HOLD_BUFFER)] >= 0} {
  utl::error FLW 994 "irq: hold buffer $::env(KIT_HOLD_BUFFER) is not an allowed cell"
}
set changed [kit_read_list $folder/changed_nets.txt]
set ::env(KIT_SDC) $::env(IRQ_MODE_SDC)
kit_constraints $::env(IRQ_SPEF) $changed
source $::env(IRQ_SDC)
kit_parasitics $::env(IRQ_SPEF) $changed
set floor $::env(IRQ_HOLD_FLOOR)

proc irq_hold_slack {pin} {
  set paths [find_timing_paths -path_delay min -to $pin]
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}
}

# endpoints under the floor: those of the new flops are repaired, any other
# is only reported, since the change must not reach it
set new [kit_read_list $folder/new_cells.txt]
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $floor] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq "" || [lsearch -exact $new [[$iterm getInst] getName]] < 0} {
    utl::warn FLW 995 "irq: $name of a released cell at [format %.2f [get_property $path slack]] ps of hold, left as it is"
    continue
  }
  lappend ends $pin
}
utl::info FLW 996 "irq: [llength $ends] new endpoints under the hold floor of $floor ps in $::env(IRQ_MODE)"

set count [llength [lsearch -all -glob $new irq_hold_*]]
set added_cells {}
foreach pin $ends {
  set pin_name [get_full_name $pin]
  for {set added 0} {[irq_hold_slack $pin] < $floor} {incr added} {
    if {$added == 5} {
      utl::error FLW 997 "irq: hold at $pin_name stays at [irq_hold_slack $pin] ps after five buffers"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set old [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    incr count
    set inst [odb::dbInst_create $block $cell irq_hold_$count]
    set net [odb::dbNet_create $block irq_hold_net_$count]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $net
    [$inst findITerm A] connect $old
    [$inst findITerm Y] connect $net
    lappend changed [$old getName] [$net getName]
    lappend added_cells irq_hold_$count
    global_connect

    set held {}
    foreach other [$block getInsts] {
      if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
        $other setPlacementStatus LOCKED
        lappend held $other
      }
    }
    dpl::set_padding_inst $inst 1 1
    detailed_placement -max_displacement {20 10}
    foreach other $held {
      $other setPlacementStatus PLACED
    }
    kit_parasitics $::env(IRQ_SPEF) [lsort -unique $changed]
    utl::info FLW 998 "irq: irq_hold_$count ahead of $pin_name: hold [format %.2f [irq_hold_slack $pin]] ps"
  }
}
check_placement

# the route sees the rows as the closure's route saw them, without fill:
# with the fill in place its pin access gave released flops near the new
# logic other access points than their wires use (DRT-1231 on an untouched
# net's pin). The route step fills the rows again
if {[info exists ::env(IRQ_REMOVE_FILL)] && $::env(IRQ_REMOVE_FILL)} {
  remove_fillers
}
kit_write_list $folder/changed_nets.txt [lsort -unique $changed]
kit_write_list $folder/new_cells.txt [concat $new $added_cells]
utl::info FLW 999 "irq: [llength $added_cells] hold buffers in $::env(IRQ_MODE)"
kit_write $::env(RESULTS_DIR)/$::env(IRQ_TO).odb
