source $::env(EFATE_CORR_HOOKS)/top_plan.tcl

set plan [top_block_plan]
lassign [dict get $plan core] core_x0 core_y0

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails and M5 straps of the top's own rows
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# mesh from M6 to M9 over the whole die; M6 crosses the partitions' M5 straps
foreach layer {M6 M7 M8 M9} {
  lassign [dict get $::top_straps $layer] width pitch
  set origin [expr {$layer in {M6 M8} ? $core_y0 : $core_x0}]
  lassign [top_strap_start $plan $layer] net start
  add_pdn_stripe -grid top -layer $layer -width $width \
    -starts_with [expr {$net eq "VDD" ? "POWER" : "GROUND"}] \
    -spacing [expr {$pitch / 2.0 - $width}] -pitch $pitch -offset [expr {$start - $origin}]
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 arrays at the generated pitch break the cut spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# landings on the partitions' M5 straps, at every crossing of an M6 strap
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells corr_slice \
  -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_connect -grid partitions -layers {M5 M6}
