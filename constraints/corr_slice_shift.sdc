create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan_en stays free in test, so that the shift paths and the capture paths
# are both timed at the test clock

source [file join [file dirname [info script]] corr_slice_ports.sdc]
