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

# the partition's registers lie the insertion delay of its view behind
# its clock pin
proc top_view_insertion {lib} {
  set file [open $lib r]
  set text [read $file]
  close $file
  if {![regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> delay]} {
    utl::error FLW 971 "cts: no clock insertion delay of core_clk in $lib"
  }
  return $delay
}

# groups of sinks {family name net offset}, each behind the buffer that a
# delay goes in front of: the taps to the partitions, the roots of the
# top's core registers, the divider ahead of the register clock, and the
# bus stages. The first bus stage leads the other two, so that its input
# ports, whose budget counts from the mean arrival of all bus registers,
# keep their hold time; two thirds of the lead fall between it and the
# mean, within the 5% of the period allowed to port registers.
proc top_clock_groups {insertion} {
  set block [ord::get_db_block]
  set bus_lead 55.0
  set groups {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_tap_[0-9]+$} $name]} {
      lappend groups [list core $name [[$inst findITerm Y] getNet] $insertion core_clk]
    } elseif {[regexp {^clock_(registers|root_west|root_midpoint|root_east)$} $name]} {
      lappend groups [list core $name [[$inst findITerm Y] getNet] 0.0 core_clk]
    } elseif {[regexp {^clock_bus_(tap|registers)_([0-9]+)$} $name -> kind stage]} {
      lappend groups [list bus $name [[$inst findITerm Y] getNet] [expr {$stage == 0 ? $bus_lead : 0.0}] bus_clk]
    }
  }

  # The register domain's delays stand ahead of the divider, so that the
  # divider flop's own inputs (its reset, scan_en and its scan input) keep
  # their time; put after the clock mux, they left the divider clocked 640 ps
  # before the core registers, and those inputs 365 ps short. With both
  # corners loaded a generated clock takes its source latency (from the port
  # through the divider) from one corner only, so the register domain reads
  # about 200 ps early at SS in such a session: its balance is set again in a
  # session of the slow corner alone.
  set mux [$block findInst clock_reset/reg_clock_mux/mux_cell]
  lappend groups [list core clock_root_divider [[$mux findITerm Y] getNet] 0.0 reg_clk]
  return $groups
}
