create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mission mode: the scan muxes select the functional data
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] corr_slice_ports.sdc]
