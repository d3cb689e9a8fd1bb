set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only; they sit inside the partitions and
# appear here only where the partitions are read flat
foreach memory {fakeram_256x64 fakeregfile_32x46} {
  set cells [get_lib_cells -quiet */$memory]
  if {[llength $cells]} {
    set_timing_derate -early 0.9 -cell_delay $cells
    set_timing_derate -late 1.1 -cell_delay $cells
  }
}

# the partitions' views give each output one arc, the late path's delay
# without derates, and the early path is up to 4.5% shorter, which the early
# derate on the views takes in
set views [get_lib_cells -quiet */corr_slice]
if {[llength $views]} {
  set_timing_derate -early -cell_delay 0.907 $views
}

# the hand-off views leave the clock ports undriven, since
# write_timing_model would count the driver into every arc
if {[info exists ::efate_corr_views]} {
  set driven_inputs [delete_from_list [all_inputs] [get_ports {core_clk bus_clk}]]
} else {
  set driven_inputs [all_inputs]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set bus [at_mean_arrival bus_clk]

# port budgets, counted from the mean clock arrival at the port registers;
# the AXI4-Lite ports run on the register clock, axi_phase on the core clock
set chip_inputs [get_ports chip_*]
set_input_delay {*}$core -max 410 $chip_inputs
set_input_delay {*}$core -min 0 $chip_inputs

set result_inputs [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*] res_last}]
set_input_delay {*}$core -max 360 $result_inputs
set_input_delay {*}$core -min 0 $result_inputs
set_output_delay {*}$core -max 360 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

set_output_delay {*}$core -max 360 [get_ports axi_phase]
set_output_delay {*}$core -min 0 [get_ports axi_phase]

set register [at_mean_arrival $::efate_register_clock]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [delete_from_list [get_ports -filter "direction == output" axi_*] [get_ports axi_phase]]
set_input_delay {*}$register -max 900 $axi_inputs
set_input_delay {*}$register -min 0 $axi_inputs
set_output_delay {*}$register -max 900 $axi_outputs
set_output_delay {*}$register -min 0 $axi_outputs

set cube_inputs [get_ports cube_in_*]
set cube_outputs [get_ports cube_out_*]
set_input_delay {*}$bus -max 400 $cube_inputs
set_input_delay {*}$bus -min 0 $cube_inputs
set_output_delay {*}$bus -max 400 $cube_outputs
set_output_delay {*}$bus -min 0 $cube_outputs

# scan chains 0 to 3 run on the core clock, 4 and 5 on the bus clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set bus_scan_inputs [get_ports {scan_in[4] scan_in[5]}]
set bus_scan_outputs [get_ports {scan_out[4] scan_out[5]}]
set_input_delay {*}$core -max 400 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 400 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$bus -max 400 $bus_scan_inputs
set_input_delay {*}$bus -min 0 $bus_scan_inputs
set_output_delay {*}$bus -max 400 $bus_scan_outputs
set_output_delay {*}$bus -min 0 $bus_scan_outputs

# rst_n asserts asynchronously and its synchronizers release it: no clock,
# and the assertion bounded to one core clock period
set_input_delay 0 [get_ports {rst_n bus_rst_n}]
set_max_delay -ignore_clock_latency [get_property [get_clocks core_clk] period] -from [get_ports rst_n]
# an asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports rst_n]
# bus_rst_n likewise, bounded to one bus clock period
set_max_delay -ignore_clock_latency [get_property [get_clocks bus_clk] period] -from [get_ports bus_rst_n]
# an asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports bus_rst_n]
