source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc corr_slice_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set cells 0
set flops 0
set slvt 0
set area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [corr_slice_area $master]}]
    continue
  }
  incr cells
  set area [expr {$area + [corr_slice_area $master]}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> size vt]} {
    incr flops
    set scan [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [corr_slice_area $scan] - [corr_slice_area $master]}]
  } elseif {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
}

# outline: core = (A (1 + g) + macros) / 0.53 at 2:1, with A the scan netlist
set scan_area [expr {$area + $scan_growth}]
set growth 0.15
set core_area [expr {($scan_area * (1 + $growth) + $macro_area) / 0.53}]
set width [expr {sqrt($core_area / 2)}]

puts "synthesis: $cells cells, $flops flops, [format %.1f $area] um2 cells,\
  [format %.1f $macro_area] um2 macros"
puts "synthesis: SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]% ($slvt cells)"
puts "synthesis: scan netlist [format %.1f $scan_area] um2; core at 53% with\
  [expr {round($growth * 100)}]% growth [format %.0f $core_area] um2,\
  [format %.2f $width] x [format %.2f [expr {2 * $width}]] um"
