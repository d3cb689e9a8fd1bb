# in the flat session: the leaf clock buffer of partition[0] that drives the
# most register clock pins takes an RVT BUFx2, and a net that enters
# partition[1] carries 150 fF more wire. A procedure of its own keeps its
# names out of the session's global variables.
proc tree_slew_partition_weak {} {
  set clock_pins [dict create]
  set most 0
  set weakest ""
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![string match {partition\[0\].slice/*} $name]} continue
    set net [get_nets -of_objects $pin]
    set driver [sta::net_driver_pins $net]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects [lindex $driver 0]]
    if {![string match BUF* [get_property $cell ref_name]]} continue
    set key [get_full_name $cell]
    dict incr clock_pins $key
    if {[dict get $clock_pins $key] > $most} {
      set most [dict get $clock_pins $key]
      set weakest $cell
    }
  }
  if {$weakest eq ""} {
    error "no clock buffer that drives a register in partition\[0\]"
  }
  puts "edit: [get_full_name $weakest] ([get_property $weakest ref_name], $most clock pins) to BUFx2_ASAP7_75t_R"
  replace_cell $weakest [get_lib_cells */BUFx2_ASAP7_75t_R]

  set entry [lindex [get_pins -of_objects [get_cells {partition[1].slice}] \
    -filter "direction == input && name != core_clk"] 0]
  set net [get_nets -of_objects $entry]
  puts "edit: 150 fF more on [get_full_name $net], into [get_full_name $entry]"
  set_load 150 $net
}
tree_slew_partition_weak
