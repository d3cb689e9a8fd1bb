# the later steps and the final report time hold into and out of the
# register clock again
unset_path_exceptions -hold -to [get_clocks reg_clk]
unset_path_exceptions -hold -from [get_clocks reg_clk]
