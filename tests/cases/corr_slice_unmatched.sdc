source [file join [file dirname [info script]] .. .. constraints corr_slice_func.sdc]

# a port that the partition does not have
set_input_delay -clock core_clk 100 [get_ports chip_strobe]
