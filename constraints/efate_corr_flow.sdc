create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name bus_clk -period 1000 [get_ports bus_clk]

# the register clock is the divider's output after the test clock mux; it is
# created on the mux cell, since one on the divider flop stops the tree builder
create_generated_clock -name reg_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins clock_reset/reg_clock_mux/mux_cell/Y]

# mission mode: the clock mux passes the divided clock
set_case_analysis 0 [get_ports test_mode]

# ORFS reads a copy of this file, so the shared part is found by variable
set ::efate_register_clock reg_clk
source [file join $::env(EFATE_CORR_CONSTRAINTS) efate_corr_ports.sdc]

# scan_en stays free here, so that shift paths get hold repair as well; it
# switches only between shift and capture, so it takes no outside delay
set scan_enable [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] 0 $scan_enable
set_input_delay {*}[at_mean_arrival bus_clk] 0 -add_delay $scan_enable

# with scan_en free, it reaches the clock gates of both clocks; the bus clock
# exchanges nothing else with the core and register clocks
set_clock_groups -asynchronous -group [get_clocks {core_clk reg_clk}] -group [get_clocks bus_clk]
