# Input pin buffers of the partition, after global placement.
#
# The partition's sign-off drives each input pin by its driving cell at the
# pin, and the top judges the slew at the pin. Both hold only where the
# input's first cell stands beside its pin: a wire between the pin and that
# cell is driven at the top by the top's driver through the top's wire, and
# neither level judges the edge at its end. The placer pulls port buffers
# towards their loads, so here every input whose port buffer lies farther
# than corr_slice_pin_reach from its pin gets a buffer at the pin in front of
# it; the wire from there is the partition's own net, which its repair and
# sign-off see. Each input's net from the pin to its first cell is then held
# don't-touch, so that no later repair puts a cell between them or takes the
# first cell out (a held net keeps its buffers from remove_buffers too). The
# cells stay free for sizing and for the ECOs' flavour swaps, which odb
# refuses on a don't-touch instance. The clock input has its own tree and is left out.
# corr_slice_pin_buffers_check fails the flow where an input's first cell
# has left its pin's reach.

# um from the pin's centre to the first cell's centre
proc corr_slice_pin_reach {} { return 20.0 }
proc corr_slice_pin_buffer_cell {} { return BUFx6f_ASAP7_75t_L }

proc corr_slice_clock_inputs {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# each signal input as {bterm net first-load distance-in-um}
proc corr_slice_input_loads {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set clock_inputs [corr_slice_clock_inputs]
  set inputs {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in $clock_inputs} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 906 "pin buffers: input [$bterm getName] has no net"
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      utl::error FLW 907 "pin buffers: input [$bterm getName] has [llength $loads] loads, not one first cell"
    }
    set load [lindex $loads 0]
    set pin [$bterm getBBox]
    set box [[$load getInst] getBBox]
    set distance [expr {(abs(([$pin xMin] + [$pin xMax]) - ([$box xMin] + [$box xMax])) \
      + abs(([$pin yMin] + [$pin yMax]) - ([$box yMin] + [$box yMax]))) / 2.0 / $unit}]
    lappend inputs [list $bterm $net $load $distance]
  }
  if {![llength $inputs]} {
    utl::error FLW 907 "pin buffers: no signal input found"
  }
  return $inputs
}

proc corr_slice_pin_buffers {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster [corr_slice_pin_buffer_cell]]
  if {$master eq "NULL"} {
    utl::error FLW 908 "pin buffers: no cell [corr_slice_pin_buffer_cell]"
  }
  set inserted 0
  set farthest 0.0
  foreach input [corr_slice_input_loads] {
    lassign $input bterm net load distance
    if {$distance > [corr_slice_pin_reach]} {
      set farthest [expr {max($farthest, $distance)}]
      # the buffer's lower left corner beside the pin, inside the core
      set pin [$bterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      set name [$bterm getName]
      regsub -all {[^A-Za-z0-9_]} $name _ stem
      insert_buffer -net [get_nets [$net getName]] -buffer_cell [corr_slice_pin_buffer_cell] \
        -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
        -buffer_name pin_buffer_$stem -net_name pin_buffer_${stem}_out
      incr inserted
    }
  }
  # the net from each pin to its first cell stays as it is
  set nets {}
  foreach input [corr_slice_input_loads] {
    lassign $input bterm net load distance
    if {$distance > [corr_slice_pin_reach]} {
      utl::error FLW 908 "pin buffers: input [$bterm getName]'s first cell\
        [[$load getInst] getName] is [format %.1f $distance] um from its pin after insertion"
    }
    lappend nets [get_nets [$net getName]]
  }
  set_dont_touch $nets
  utl::info FLW 909 "pin buffers: $inserted inputs took a buffer at their pin (the farthest first cell\
    was [format %.1f $farthest] um away); [llength $nets] input nets held don't-touch"
}

# on a later database: every input's first cell within reach of its pin
proc corr_slice_pin_buffers_check {} {
  set over 0
  set worst 0.0
  set count 0
  foreach input [corr_slice_input_loads] {
    lassign $input bterm net load distance
    incr count
    set worst [expr {max($worst, $distance)}]
    if {$distance > [corr_slice_pin_reach]} {
      utl::warn FLW 910 "pin buffers: input [$bterm getName]'s first cell [[$load getInst] getName]\
        is [format %.1f $distance] um from its pin, over [corr_slice_pin_reach]"
      incr over
    }
  }
  if {$over} {
    utl::error FLW 910 "pin buffers: $over of $count inputs have their first cell beyond reach"
  }
  utl::info FLW 910 "pin buffers: $count inputs, each first cell within [corr_slice_pin_reach] um of its pin\
    (farthest [format %.1f $worst] um)"
}
