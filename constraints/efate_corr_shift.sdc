create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name bus_clk -period 5000 [get_ports bus_clk]

# the bus chains are shifted apart from the core chains and share no flop,
# so no path joins the two clocks

# scan shift: the clock mux passes the core clock to the register domain
set_case_analysis 1 [get_ports test_mode]
# scan_en stays free in test, so that the capture paths through the bypassed
# divider are timed for hold at the test clock as well as the shift paths

set ::efate_register_clock core_clk
source [file join [file dirname [info script]] efate_corr_ports.sdc]

# scan_en is free in test and reaches flops and clock gates of both domains
set scan_enable [get_ports scan_en]
set_input_delay {*}$core -max 400 $scan_enable
set_input_delay {*}$core -min 0 $scan_enable
set_input_delay {*}$bus -max 400 -add_delay $scan_enable
set_input_delay {*}$bus -min 0 -add_delay $scan_enable

# scan_en is timed for hold against the clock of the flop it reaches: the
# bus_clk reference into core_clk flops, and the core_clk reference into
# bus_clk flops, would compare the two test clock trees, which the tester
# does not align; setup keeps both references as its bound. In shift the
# chains share no flop, so scan_en's are the only paths between the clocks
set_false_path -hold -from [get_clocks bus_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks bus_clk]
