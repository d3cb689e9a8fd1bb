source $::env(KIT_HOOKS)/kit_eco_lib.tcl
set folder $::env(KIT_FOLDER)

# the typical corner alone, where sign-off holds the registers' clock pins
# to their slew limit; a level above reads its partitions' typical views
set extra [expr {[info exists ::env(KIT_TYPICAL_LIBS)] ? $::env(KIT_TYPICAL_LIBS) : $::env(ADDITIONAL_LIBS)}]
set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $extra]
kit_read $::env(RESULTS_DIR)/kit_2_repair.odb
set block [ord::get_db_block]
set db [ord::get_db]
kit_constraints $folder/start.spef [kit_read_list $folder/changed_nets.txt]

# a leaf driver over the target takes a faster twin, which keeps its
# footprint and wires
set target $::env(KIT_CLOCK_SLEW)
proc kit_worst_clock_slew {} {
  set worst 0.0
  set pin ""
  foreach sink [all_registers -clock_pins] {
    set slew [get_property $sink slew_max]
    if {$slew > $worst} {
      set worst $slew
      set pin [get_full_name $sink]
    }
  }
  return [list $worst $pin]
}
utl::info FLW 967 [format "kit: worst register clock-pin slew %.2f ps at %s" {*}[kit_worst_clock_slew]]

set drivers {}
foreach sink [all_registers -clock_pins] {
  if {[get_property $sink slew_max] <= $target} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $sink] -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}

set swaps {}
foreach name [dict keys $drivers] {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set master [[$inst getMaster] getName]
  set faster {}
  foreach {from to} {_R _L _L _SL} {
    if {[string match *$from $master]} {
      set faster [regsub {_ASAP7_75t_\w+$} $master _ASAP7_75t_[string range $to 1 end]]
    }
  }
  set barred [expr {$faster eq ""}]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $faster]} {
      set barred 1
    }
  }
  if {$barred || [$db findMaster $faster] eq "NULL"} {
    utl::warn FLW 968 "kit: clock driver $name ($master) has no faster twin"
    continue
  }
  $inst swapMaster [$db findMaster $faster]
  lappend swaps [list [$inst getName] $master $faster]
}
kit_write_list $folder/clock_swaps.txt $swaps
utl::info FLW 969 [format "kit: %d clock drivers took a faster twin, worst clock-pin slew now %.2f ps at %s" \
  [llength $swaps] {*}[kit_worst_clock_slew]]

# the top's bus register roots come after delay chains of BUFx2 in SLVT,
# which the kit bans; their LVT twins put a stage-2 register 81.6 ps after
# the bus clock's mean at SS, against the 50 ps of the port skew bar. The
# last stages of such a chain are taken out until its output arrives as it
# did with the banned cells, and the nets on either side of each stage are
# joined and routed again
set start_masters [dict create]
foreach line [kit_read_list $folder/start_places.txt] {
  dict set start_masters [lindex $line 0] [lindex $line 1]
}
set banned [dict create]
foreach name [kit_read_list $::env(KIT_BANNED)] {
  dict set banned $name 1
}
set chains [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*)_delay_([0-9]+)$} $name -> root index] || ![dict exists $start_masters $name]} continue
  set was [dict get $start_masters $name]
  set output [$inst findITerm Y]
  if {![dict exists $banned $was] || $output eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  dict lappend chains $root [list $index $inst $was]
}

proc kit_arrival {inst} {
  return [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] arrival_max_rise]
}

set changed [kit_read_list $folder/changed_nets.txt]
set removed 0
dict for {root stages} $chains {
  set stages [lsort -integer -index 0 $stages]
  set last [lindex $stages end 1]
  set now [kit_arrival $last]
  foreach stage $stages {
    set kept([lindex $stage 1]) [[lindex $stage 1] getMaster]
    [lindex $stage 1] swapMaster [$db findMaster [lindex $stage 2]]
  }
  set target [kit_arrival $last]
  foreach stage $stages {
    [lindex $stage 1] swapMaster $kept([lindex $stage 1])
  }
  set excess [expr {$now - $target}]
  set count 0
  foreach stage [lreverse $stages] {
    set inst [lindex $stage 1]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set delay [expr {[kit_arrival $inst] - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
    if {$excess < $delay / 2.0 || [llength $stages] - $count <= 1} break
    foreach net [list $input $output] {
      set sta_net [get_nets -quiet [$net getName]]
      if {$sta_net ne ""} {
        unset_dont_touch $sta_net
        set ::kit_clock_nets [lsearch -all -inline -not -exact $::kit_clock_nets $sta_net]
      }
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend changed [$input getName]
    set excess [expr {$excess - $delay}]
    incr count
    incr removed
  }
  set last [lindex $stages end-$count 1]
  utl::info FLW 937 [format "kit: %s: %d of %d delay stages out, output %.1f ps against %.1f with the banned cells" \
    $root $count [llength $stages] [kit_arrival $last] $target]
}
kit_write_list $folder/changed_nets.txt [lsort -unique $changed]
utl::info FLW 936 "kit: [dict size $chains] clock delay chains with banned cells, $removed stages taken out"

kit_write $::env(RESULTS_DIR)/kit_3_clock.odb
