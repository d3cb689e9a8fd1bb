# the timing views leave the clock undriven, since write_timing_model would
# count the driver into every arc
if {[info exists ::corr_slice_views]} {
  set driven_inputs [delete_from_list [all_inputs] [get_ports core_clk]]
} else {
  set driven_inputs [all_inputs]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_load 5 [all_outputs]

# the clock tree is built to this limit at the slow corner, and every pin of
# it is held to it at each corner and mode on the final layout: clock pins
# are held to 60 ps at the typical corner, which the slow corner reads as
# about 90
set_max_transition 90 -clock_path [get_clocks core_clk]

# port budgets from the top's broadcast midpoint register
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set data_inputs [delete_from_list [all_inputs] [get_ports core_clk]]
set_input_delay {*}$outside -max 600 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memory macros have a typical view only
set_timing_derate -early 0.9 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.1 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.9 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.1 -cell_delay [get_lib_cells */fakeregfile_32x46]
