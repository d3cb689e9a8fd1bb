source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CORR_SLICE_ODB)
read_sdc $::env(CORR_SLICE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set slvt 0
set taps 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set area [expr {$area + $size}]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts "[file tail $::env(CORR_SLICE_SDC)] placed: $cells cells, $flops scan flops, $taps taps, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%,\
  utilization [format %.1f [expr {100 * $area / $core_area}]]%"

foreach corner {slow fast} {
  puts "$corner: setup WNS [format %.1f [sta::worst_slack -corner $corner -max]] ps,\
    TNS [format %.1f [sta::total_negative_slack -corner $corner -max]] ps;\
    hold WNS [format %.1f [sta::worst_slack -corner $corner -min]] ps,\
    TNS [format %.1f [sta::total_negative_slack -corner $corner -min]] ps"
}

report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded
