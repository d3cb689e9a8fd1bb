source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(EFATE_CORR_HOOKS)/top_clock_lib.tcl

# the slow corner alone, where the register clock's source latency through
# the divider is that corner's own: the register domain's delay buffers
# ahead of the divider are set again so that its registers' mean arrival
# meets that of the top's core registers, and the clock mux's test input so
# that it meets the functional input, as sign-off reads them
set ::clock_tree_built 1
source $::env(EFATE_CORR_FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set mux [$block findInst clock_reset/reg_clock_mux/mux_cell]
set register_net [[$mux findITerm Y] getNet]
set core_net [[[$block findInst clock_registers] findITerm Y] getNet]
set step 10.0

proc top_balance_read {} {
  global register_net core_net
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return [expr {[top_mean_arrival $register_net slow reg_clk] - [top_mean_arrival $core_net slow core_clk]}]
}

# the register domain's delays stand in front of the divider's root buffer
set divider_input [[$block findInst clock_root_divider] findITerm A]
set lead [top_balance_read]
utl::info FLW 975 [format "cts balance: register domain %+.1f ps from the core registers at SS" $lead]
set added 0
set removed 0
for {set round 0} {$round < 40 && abs($lead) > $step} {incr round} {
  if {$lead > 0} {
    if {![top_delay_remove $divider_input]} {
      break
    }
    incr removed
  } else {
    incr added
    top_delay_buffer $divider_input clock_root_divider_delay_balance_$added
  }
  set lead [top_balance_read]
}
utl::info FLW 976 [format "cts balance: %d delay buffers taken out, %d put in; register domain %+.1f ps from the core registers" \
  $removed $added $lead]

# the test input, against the functional input
set test_pin [get_pins clock_reset/reg_clock_mux/mux_cell/A1]
set functional_pin [get_pins clock_reset/reg_clock_mux/mux_cell/B1]
set test_input [$mux findITerm A1]
proc top_test_lag {} {
  global test_pin functional_pin
  estimate_parasitics -placement
  return [expr {[get_property $functional_pin arrival_max_rise] - [get_property $test_pin arrival_max_rise]}]
}
set lag [top_test_lag]
set count 0
for {set round 0} {$round < 40 && abs($lag) > $step} {incr round} {
  if {$lag < 0} {
    # the test input's delays stand in front of the mux's A1 pin
    if {![top_delay_remove $test_input]} {
      break
    }
    incr count -1
  } else {
    incr count
    top_delay_buffer $test_input clock_test_delay_balance_$count
  }
  set lag [top_test_lag]
}
utl::info FLW 977 [format "cts balance: test input %+d delay buffers, %+.1f ps from the functional input" $count [expr {-$lag}]]

detailed_placement
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/4_1_cts_balance.odb
