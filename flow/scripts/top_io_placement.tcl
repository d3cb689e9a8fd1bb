source $::env(EFATE_CORR_HOOKS)/top_pins.tcl

# the chains are stitched once the bus flops stand on their rows, and before
# the scan ports are placed
source $::env(EFATE_CORR_HOOKS)/top_scan_stitch.tcl
