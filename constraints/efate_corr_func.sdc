create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name bus_clk -period 1000 [get_ports bus_clk]

# the register clock is the divider's output after the test clock mux; it is
# created on the mux cell, since one on the divider flop stops the tree builder
create_generated_clock -name reg_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins clock_reset/reg_clock_mux/mux_cell/Y]

# the pass-through bus exchanges nothing with the core and register clocks,
# so no path joins bus_clk to them and no clock group is needed

# mission mode: the clock mux passes the divided clock
set_case_analysis 0 [get_ports test_mode]
# mission mode: scan flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]

set ::efate_register_clock reg_clk
source [file join [file dirname [info script]] efate_corr_ports.sdc]
