source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(EFATE_CORR_ODB)
read_sdc $::env(EFATE_CORR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts "[file tail $::env(EFATE_CORR_SDC)] placed: $cells cells, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%"

foreach corner {slow fast} {
  puts "$corner: setup WNS [format %.1f [sta::worst_slack -corner $corner -max]] ps,\
    TNS [format %.1f [sta::total_negative_slack -corner $corner -max]] ps;\
    hold WNS [format %.1f [sta::worst_slack -corner $corner -min]] ps,\
    TNS [format %.1f [sta::total_negative_slack -corner $corner -min]] ps"
}
report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_checks -corner fast -path_delay min -group_path_count 2
