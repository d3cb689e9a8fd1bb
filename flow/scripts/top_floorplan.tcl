# the swap comes first, so that the fences are sized for the scan flops
source $::env(EFATE_CORR_HOOKS)/top_scan_swap.tcl
source $::env(EFATE_CORR_HOOKS)/top_fences.tcl
