# with both corners loaded, the register clock takes the slow corner's
# latency at the fast corner too; hold into and out of it was repaired at
# the fast corner alone after the tree, and the repair after global routing
# would pad those paths again
set_false_path -hold -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk]
