create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ORFS reads a copy of this file, so the shared part is found by variable;
# scan_en stays free here, so that shift paths get hold repair as well
source [file join $::env(CORR_SLICE_CONSTRAINTS) corr_slice_ports.sdc]

# scan_en holds still in the mission mode and switches only with the 5 ns
# shift clock, so its tree to the SE pins is not held to 909 ps; its hold is
set_false_path -setup -from [get_ports scan_en]
