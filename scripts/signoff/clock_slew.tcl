suppress_message STA 1212
foreach library [split [string trim $::env(CHECK_LIBS)] \n] {
  read_liberty $library
}
read_db $::env(CHECK_DB)
if {$::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set spef $::env(CHECK_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps

proc macro_pin {pin} {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  expr {[$master isBlock] || [$master isPad]}
}

# the worst clock pin slew over every register, the partitions apart
set registers [all_registers -clock_pins]
set counted 0
foreach group {register partition} {
  set worst($group) {}
}
foreach pin $registers {
  set group [expr {[macro_pin $pin] ? "partition" : "register"}]
  set slew [get_property $pin slew_max]
  if {$group eq "register"} {
    incr counted
  }
  if {$worst($group) eq "" || $slew > [lindex $worst($group) 0]} {
    set worst($group) [list $slew [get_full_name $pin]]
  }
}
puts "registers $counted"
foreach group {register partition} {
  if {$worst($group) ne ""} {
    puts "worst $group [format %.2f [lindex $worst($group) 0]] [lindex $worst($group) 1]"
  }
}

# the listed cells that are registers, by their clock pins
if {$::env(CHECK_NEW_CELLS) ne ""} {
  foreach pin $registers {
    set clock_pin([get_full_name [$pin instance]]) $pin
  }
  set file [open $::env(CHECK_NEW_CELLS)]
  set names [split [string trim [read $file]] \n]
  close $file
  set block [ord::get_db_block]
  set nets {}
  set new {}
  foreach name $names {
    set name [string trim $name]
    if {$name eq ""} continue
    if {[$block findInst $name] eq "NULL"} {
      puts "missing $name"
      continue
    }
    set full [string map {\\[ [ \\] ]} $name]
    dict set new $full 1
    if {![info exists clock_pin($full)]} {
      puts "combinational $full"
      continue
    }
    set pin $clock_pin($full)
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    set net [get_nets -of_objects $pin]
    puts "flop [get_full_name $pin] [get_full_name $net] [join [lsort -unique $clocks] ,]"
    if {[get_full_name $net] ni $nets} {
      lappend nets [get_full_name $net]
    }
  }

  # a new clock buffer ahead of a new flop loads the net above it too
  for {set at 0} {$at < [llength $nets]} {incr at} {
    foreach pin [get_pins -of_objects [get_nets [lindex $nets $at]]] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin direction] ne "output" || ![dict exists $new [get_full_name $cell]]} continue
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $input]
        if {$net ne "" && [get_full_name $net] ni $nets} {
          lappend nets [get_full_name $net]
        }
      }
    }
  }

  # drivers left without parasitics
  sta::with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  set unannotated {}
  foreach line [split $text \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      dict set unannotated $name 1
    }
  }

  # every pin on those nets
  foreach name $nets {
    set net [get_nets $name]
    foreach pin [get_pins -of_objects $net] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[get_property $pin direction] eq "output"} {
        set annotated [expr {[dict exists $unannotated [get_full_name $pin]] ? "unannotated" : "annotated"}]
        puts "driver $name [get_full_name $pin] $master $annotated"
      } else {
        puts "sink $name [get_full_name $pin] $master [format %.2f [get_property $pin slew_max]]"
      }
    }
  }
}
