# the interrupt output of the interrupt ECO, read after the released SDC of
# each mode. The released budgets select the AXI4-Lite outputs by their
# prefix, so irq gets the same 900 ps against the register domain's clock here
set irq_outside [at_mean_arrival $::efate_register_clock]
set_output_delay {*}$irq_outside -max 900 [get_ports irq]
set_output_delay {*}$irq_outside -min 0 [get_ports irq]
