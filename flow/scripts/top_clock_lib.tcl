# clock-tree helpers shared by the tree step and its one-corner balance

# sinks below a clock net, through the tree's buffers and clock gates
proc top_clock_sinks {net} {
  set sinks {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
          # the builder's dummy loads drive nothing
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } else {
          lappend sinks [list $net $iterm]
        }
      }
    }
    set front [lsort -unique $next]
  }
  return $sinks
}

# mean arrival in ps at one corner of one clock at the sinks below a net,
# midway between early and late as sign-off takes it
source /opt/signoff/sdc.tcl
proc top_mean_arrival {net corner clock} {
  set sum 0.0
  set count 0
  foreach leaf [lsort -unique [lmap sink [top_clock_sinks $net] { [lindex $sink 0] getName }]] {
    foreach pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
      if {[regexp {^(BUF|ICG)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
      dict for {name corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        if {$name eq $clock && [dict exists $corners $corner]} {
          set sum [expr {$sum + [dict get $corners $corner] * 1e12}]
          incr count
        }
      }
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc top_delay_buffer {input name} {
  set block [ord::get_db_block]
  set net [$input getNet]
  set inst [$input getInst]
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

# takes out the delay buffer next to an input that top_delay_buffer put in
# front of it, the last of its chain
proc top_delay_remove {input} {
  set net [$input getNet]
  set delay ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match *_delay_* [[$iterm getInst] getName]]} {
      set delay [$iterm getInst]
    }
  }
  if {$delay eq ""} {
    return 0
  }
  set feed [[$delay findITerm A] getNet]
  $input disconnect
  [$delay findITerm A] disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
  $input connect $feed
  return 1
}
