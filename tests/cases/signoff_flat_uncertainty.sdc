# a setup uncertainty of two core periods, which no path meets
set_clock_uncertainty -setup 1818 [all_clocks]
