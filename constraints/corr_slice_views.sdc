create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan_en is left free, unlike in the mission mode, so that the timing views
# carry its setup and hold arcs for the top's shift mode; in mission mode the
# top's own case analysis holds the pin still
source [file join [file dirname [info script]] corr_slice_ports.sdc]
