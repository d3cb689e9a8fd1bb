# the clock alone, without port delays
create_clock -name core_clk -period 909 [get_ports core_clk]
