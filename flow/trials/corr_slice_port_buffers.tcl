# Not in the flow. At 270e854 this was the partition's POST_GLOBAL_PLACE_TCL,
# and the partition built with it failed sign-off: a moved buffer then drove
# the whole wire to its register (code_block_q[7] at 413 ps at SS), and
# setup missed by 53 ps (runs/clock_tree_slew.rst, Trial of input buffers
# at the pins).
#
# After global placement: each input's first cell, its port buffer or a
# buffer that the placer's timing mode put before it, goes beside its pin.
# The placer pulls that buffer towards its loads, which left up to 130 um
# of the partition's wire between an input pin and its first cell. That wire
# is driven, in the partition's own sign-off, by an ideal driving cell at the
# pin, and at the top by the top's own driver through its wire, so neither
# level judged the edge at its end (up to 342 ps at SS against 320 in the
# top read flat). With the buffer at the pin, the net into the partition
# ends on the pin's own cell, and the long wire behind it is the partition's
# own net, which the resizer repairs next and sign-off judges. The clock
# input has no port buffer; outputs keep theirs where the placer put them,
# since the net from an output buffer to its pin is judged by the
# partition's sign-off and the top's wire by the top.
proc corr_slice_port_buffers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set clock_inputs {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_inputs [get_full_name $source]
    }
  }
  set moved 0
  set farthest 0.0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in $clock_inputs} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 903 "port buffers: input [$bterm getName] has no net"
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      utl::error FLW 904 "port buffers: input [$bterm getName] has [llength $loads] loads, not its port buffer alone"
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      utl::error FLW 904 "port buffers: input [$bterm getName] drives [$buffer getName], not a buffer"
    }
    set pin [$bterm getBBox]
    set master [$buffer getMaster]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$buffer getLocation] from_x from_y
    set farthest [expr {max($farthest, abs($from_x - $x) + abs($from_y - $y))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
  }
  if {!$moved} {
    utl::error FLW 905 "port buffers: no input port buffer found"
  }
  set unit [$block getDbUnitsPerMicron]
  utl::info FLW 905 "port buffers: $moved input buffers moved beside their pins, the farthest by\
    [format %.1f [expr {$farthest / double($unit)}]] um"
}

corr_slice_port_buffers
source [file join $::env(CORR_SLICE_HOOKS) corr_slice_global_connect.tcl]
