# every pin of the clock network, as the loaded mode's clocks and case
# analysis propagate it, with its slew: one line a pin,
#   tree KIND WHERE SLEW_PS PIN MASTER
# KIND is port, buffer, inverter, gate (clock gate), mux, other (any other
# combinational cell), register (a register's clock pin) or macro (a
# memory's clock pin); WHERE is the partition instance that holds the pin,
# or "level" outside any partition. Sourced by a session that has read the
# layout, its parasitics and the mode's constraints, in ps.

proc tree_slew_where {name} {
  if {[regexp {^(partition\[\d+\]\.slice)/} $name -> instance]} {
    return $instance
  }
  return level
}

proc tree_slew_kind {pin master} {
  if {[get_property $pin is_register_clock]} {
    return register
  }
  switch -glob -- $master {
    fakeram* - fakeregfile* {return macro}
    BUF* {return buffer}
    INV* {return inverter}
    ICG* {return gate}
    *MUX* - *mux* {return mux}
  }
  return other
}

proc tree_slew_report {} {
  # the clock network is known once timing is updated
  sta::find_timing_cmd 1
  set counted 0
  foreach port [get_ports *] {
    if {![sta::is_clock [sta::get_port_pin $port]]} continue
    puts [format "tree port level %.3f %s port" [get_property $port slew_max] [get_full_name $port]]
    incr counted
  }
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
    set name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set slew [get_property $pin slew_max]
    puts [format "tree %s %s %.3f %s %s" [tree_slew_kind $pin $master] [tree_slew_where $name] $slew $name $master]
    incr counted
  }
  puts "tree_pins $counted"
}

# the slew at every pin inside a partition that an input of the partition
# reaches, with the top's driver: one line a load,
#   input PARTITION PIN SLEW_PS LOAD MASTER DRIVER DRIVER_SLEW_PS
# and the count of inputs read, "inputs N"
proc partition_input_report {partitions} {
  set inputs 0
  foreach instance $partitions {
    set prefix [get_full_name $instance]
    foreach boundary [get_pins -of_objects $instance -filter "direction == input"] {
      set port [get_property $boundary lib_pin_name]
      if {$port eq ""} {
        set port [lindex [split [get_full_name $boundary] /] end]
      }
      set inside [get_nets -quiet $prefix/$port]
      set outside [get_nets -quiet -of_objects $boundary]
      if {$inside eq "" || $outside eq ""} {
        puts "input_unread [get_full_name $boundary]"
        continue
      }
      set driver [sta::net_driver_pins $outside]
      set driver_name [expr {$driver eq "" ? "none" : [get_full_name [lindex $driver 0]]}]
      set driver_slew [expr {$driver eq "" ? 0.0 : [get_property [lindex $driver 0] slew_max]}]
      set loads 0
      foreach load [get_pins -quiet -of_objects $inside -filter "direction == input"] {
        # the prefix holds brackets, so it is compared as a string, not a pattern
        set name [get_full_name $load]
        if {[get_property $load is_hierarchical] || [string first $prefix/ $name] != 0} continue
        set master [get_property [get_cells -of_objects $load] ref_name]
        puts [format "input %s %s %.3f %s %s %s %.3f" $prefix [get_full_name $boundary] [get_property $load slew_max] \
          $name $master $driver_name $driver_slew]
        incr loads
      }
      if {!$loads} {
        puts "input_unloaded [get_full_name $boundary]"
      }
      incr inputs
    }
  }
  puts "inputs $inputs"
}
