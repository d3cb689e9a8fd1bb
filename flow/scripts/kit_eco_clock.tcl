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

kit_write $::env(RESULTS_DIR)/kit_3_clock.odb
