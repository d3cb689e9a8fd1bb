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

source [file join [file dirname [info script]] view_checks.tcl]
view_derated_checks $views/corr_slice_$corner.lib [delete_from_list [all_inputs] [get_ports core_clk]] 1
source [file join [file dirname [info script]] clock_path_limit.tcl]
view_pin_limits $views/corr_slice_$corner.lib core_clk [corr_slice_clock_path_limit] \
  [view_library_limit $libraries($corner)]
if {$corner eq "SS"} {
  # every input's first cell still beside its pin on the final layout
  source [file join [file dirname [info script]] corr_slice_pin_buffers.tcl]
  corr_slice_pin_buffers_check
  write_abstract_lef -bloat_occupied_layers $views/corr_slice.lef
  # supply pins at the top's landing points, as wide as its M6 landing straps
  set here [file dirname [info script]]
  source $here/landing_pins.tcl
  landing_pins_rewrite $views/corr_slice.lef [file normalize $here/../../signoff/corr_slice.sources.toml] \
    [landing_pins_half]
  write_verilog $views/corr_slice.v
  write_sdc -no_timestamp $views/corr_slice.sdc
}
