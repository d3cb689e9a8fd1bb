# one corner a session, so that each view carries its own corner's delays
set corner $::env(CORR_SLICE_VIEW_CORNER)
set views $::env(CORR_SLICE_VIEWS)
file mkdir $views

set libraries(SS) $::env(WC_NLDM_LIB_FILES)
set libraries(TT) $::env(TC_NLDM_LIB_FILES)
set libraries(FF) $::env(BC_NLDM_LIB_FILES)
foreach file [concat $libraries($corner) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}

read_db $::env(CORR_SLICE_ODB)
set ::corr_slice_views 1
set parasitics $::env(CORR_SLICE_VIEW_PARASITICS)
set tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(CORR_SLICE_CONSTRAINTS)/corr_slice_views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "extracted"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/corr_slice.spef
  read_spef $views/corr_slice.spef
} else {
  utl::error FLW 941 "views: parasitics '$parasitics' is neither placement nor extracted"
}

write_timing_model -library_name corr_slice_$corner $views/corr_slice_$corner.lib

# write_timing_model leaves out every derate, and the top derates no timing
# check, so each input's setup and hold values are taken again from this
# session's derated paths, counted from the input delay as the model counts
set period [get_property [get_clocks core_clk] period]
foreach port [delete_from_list [all_inputs] [get_ports core_clk]] {
  foreach side {max min} check {setup hold} {
    foreach edge {rise fall} {
      report_checks -path_delay $side -${edge}_from $port -format full_clock_expanded -digits 5 > $views/check.rpt
      set file [open $views/check.rpt]
      set lines [split [read $file] \n]
      close $file
      set delay [lsearch -inline -regexp $lines {input external delay$}]
      set arrival [lsearch -inline -regexp $lines {data arrival time$}]
      set margin [lsearch -inline -regexp $lines {library (setup|hold) time$}]
      set clock [lindex $lines [expr {[lsearch -regexp $lines {clock uncertainty$}] - 1}]]
      if {$delay eq "" || $arrival eq "" || $margin eq "" || $clock eq ""} {
        utl::error FLW 942 "views: no $check path from [get_full_name $port]"
      }
      set data [expr {[lindex $arrival 0] - [lindex $delay 1]}]
      if {$check eq "setup"} {
        set value [expr {$data - ([lindex $clock 1] - $period) - [lindex $margin 0]}]
      } else {
        set value [expr {[lindex $clock 1] + [lindex $margin 0] - $data}]
      }
      set derated([get_full_name $port],$check,$edge) [format %.5f $value]
    }
  }
}
file delete $views/check.rpt

set file [open $views/corr_slice_$corner.lib]
set model [split [read $file] \n]
close $file
set file [open $views/corr_slice_$corner.lib w]
set pin ""
set check ""
set edge ""
foreach line $model {
  if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
  } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> edge]} {
  } elseif {[regexp {^(\s*values\(")[-0-9.]+("\);)$} $line -> head tail] && [info exists derated($pin,$check,$edge)]} {
    set line $head$derated($pin,$check,$edge)$tail
  }
  puts $file $line
}
close $file
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/corr_slice.lef
  write_verilog $views/corr_slice.v
  write_sdc -no_timestamp $views/corr_slice.sdc
}
