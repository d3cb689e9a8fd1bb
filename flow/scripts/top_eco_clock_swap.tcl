# The bus stages' valid flops and reset synchronizers hang on a root of
# their own below each stage's tap, and the routed third stage's root came
# 52 ps after the mean of the bus port registers at SS, against 50 (the
# first stage leads by design). Each root is brought to its stage's data
# flops by threshold-voltage twins of the delay cells in front of it, which
# keep the footprint and the wires. The slow corner alone, on the routed
# database's own extraction.
source $::env(EFATE_CORR_HOOKS)/top_eco_lib.tcl
source $::env(EFATE_CORR_HOOKS)/top_clock_lib.tcl
set results $::env(RESULTS_DIR)
top_eco_read $::env(EFATE_CORR_ECO_FROM).odb
set ::clock_tree_built 1
source [file join $::env(EFATE_CORR_CONSTRAINTS) efate_corr_func.sdc]
set_propagated_clock [all_clocks]
read_spef $results/$::env(EFATE_CORR_ECO_PARASITICS).spef

set block [ord::get_db_block]
set step 8.0
set swapped 0
for {set stage 0} {$stage < 3} {incr stage} {
  set root [$block findInst clock_bus_registers_$stage]
  set tap [$block findInst clock_bus_tap_$stage]
  if {$root eq "NULL" || $tap eq "NULL"} continue

  # the delay cells in front of the root, nearest first
  set chain {}
  set input [[$root findITerm A] getNet]
  while {1} {
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![string match *_delay_* [[$driver getInst] getName]]} break
    lappend chain [$driver getInst]
    set input [[[$driver getInst] findITerm A] getNet]
  }

  foreach delay [concat [list $root] $chain] {
    sta::worst_slack_cmd max
    set behind [expr {[top_mean_arrival [[$root findITerm Y] getNet] slow bus_clk] -
      [top_mean_arrival [[$tap findITerm Y] getNet] slow bus_clk]}]
    if {$behind < $step} break
    set master [[$delay getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} continue
    $delay swapMaster [[ord::get_db] findMaster $faster]
    incr swapped
  }
  sta::worst_slack_cmd max
  utl::info FLW 986 [format "eco clocks: bus stage %d register root %+.1f ps from its data flops at SS" $stage \
    [expr {[top_mean_arrival [[$root findITerm Y] getNet] slow bus_clk] -
      [top_mean_arrival [[$tap findITerm Y] getNet] slow bus_clk]}]]
}
utl::info FLW 987 "eco clocks: $swapped cells swapped to their SLVT twins"
write_db $results/$::env(EFATE_CORR_ECO_TO).odb
