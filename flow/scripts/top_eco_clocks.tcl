# one corner a session: the bus clock's arrival at the registers below each
# of its taps and register roots, early and late
set corner $::env(EFATE_CORR_CORNER)
set libraries(SS) $::env(WC_NLDM_LIB_FILES)
set libraries(FF) $::env(BC_NLDM_LIB_FILES)
set libraries(TT) $::env(TC_NLDM_LIB_FILES)
foreach file [concat $libraries($corner) $::env(CORR_SLICE_VIEWS)/corr_slice_$corner.lib] {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/$::env(EFATE_CORR_ECO_ODB)
source $::env(EFATE_CORR_HOOKS)/top_final_report_pre.tcl
set ::clock_tree_built 1
read_sdc [file join $::env(EFATE_CORR_CONSTRAINTS) efate_corr_func.sdc]
set_propagated_clock [all_clocks]
if {$::env(EFATE_CORR_ECO_SPEF) eq "placement"} {
  # the tree steps' estimate, for comparison
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(RESULTS_DIR)/$::env(EFATE_CORR_ECO_SPEF)
}
set block [ord::get_db_block]

# register clock pins below a net, through buffers, inverters and clock gates
proc top_eco_sinks {net} {
  set sinks {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|ICG)} $master]} {
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[$iterm isClocked]} {
          lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set front $next
  }
  return $sinks
}

proc top_eco_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

foreach inst [lsort -dictionary [lmap inst [$block getInsts] { $inst getName }]] {
  if {![regexp {^clock_bus_(tap|registers)_[0-9]+$} $inst]} continue
  set output [[[$block findInst $inst] findITerm Y] getNet]
  set delays 0
  set input [[[$block findInst $inst] findITerm A] getNet]
  while {1} {
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![string match *_delay_* [[$driver getInst] getName]]} break
    incr delays
    set input [[[$driver getInst] findITerm A] getNet]
  }
  set late {}
  set early {}
  foreach name [top_eco_sinks $output] {
    set pin [get_pins $name]
    lappend late [expr {[get_property $pin arrival_max_rise]}]
    lappend early [expr {[get_property $pin arrival_min_rise]}]
  }
  set tap [get_pins $inst/Y]
  puts [format "%s %-22s %2d delay cells, output late %6.1f ps; %4d registers: early %6.1f to %6.1f (mean %6.1f), late %6.1f to %6.1f (mean %6.1f) ps" \
    $corner $inst $delays [get_property $tap arrival_max_rise] [llength $late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [top_eco_mean $early] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [top_eco_mean $late]]
}
