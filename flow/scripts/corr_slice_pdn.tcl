add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5. The straps are the partition's supply
# pins, which the top lands on from above
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# register files
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set ::corr_slice_register_files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    set box [$inst getBBox]
    lappend ::corr_slice_register_files [list [expr {[$box xMin] / double($dbu) - $core_left}] \
      [expr {[$box xMax] / double($dbu) - $core_left}]]
  }
}

# supply bar ends, from the macro's edge
set ::corr_slice_bar_start 0.096
set ::corr_slice_bar_end 5.984

# strap over a register file's bars
proc corr_slice_over_bars {left right} {
  foreach file $::corr_slice_register_files {
    set x0 [lindex $file 0]
    if {$left < $x0 + $::corr_slice_bar_end && $right > $x0 + $::corr_slice_bar_start} {
      return 1
    }
  }
  return 0
}

# widening that takes in a bar end
proc corr_slice_takes_bar_end {left0 right0 left right} {
  foreach file $::corr_slice_register_files {
    set x0 [lindex $file 0]
    foreach end [list [expr {$x0 + $::corr_slice_bar_start}] [expr {$x0 + $::corr_slice_bar_end}]] {
      set inside [expr {$end > $left && $end < $right}]
      set inside_before [expr {$end > $left0 && $end < $right0}]
      if {$inside && !$inside_before} {
        return 1
      }
    }
  }
  return 0
}

# strap pairs, ground first
set pitch 5.4
set offset 0.3
set narrow 0.12
set spacing 0.072
set pairs {}
for {set k 0} {$offset + $pitch * $k < $core_width} {incr k} {
  lappend pairs [expr {$offset + $pitch * $k}]
}

# a register file draws its 2 mW through its M4 bars from the one or two
# pairs above it, and along a 0.12 um strap and its two-cut vias that drop
# reached 8.6 mV. A pair over the bars is therefore widened to 0.216 um
# about its gap, which keeps the top's landing points on it. Straps of
# 0.408 um dropped up to 0.8 mV less, but their rails' via stacks are as
# wide as the strap, and the router left an M3 spacing marker against one.
# A widening that would take in a bar's end is left out, since pdngen puts
# a via narrower than the strap there
set wide 0.216
set widths {}
foreach ground $pairs {
  set power [expr {$ground + $narrow + $spacing}]
  set ground_left [expr {$ground - $narrow / 2}]
  set power_right [expr {$power + $narrow / 2}]
  set extra [expr {$wide - $narrow}]
  if {[corr_slice_over_bars $ground_left $power_right] && ![corr_slice_takes_bar_end $ground_left \
      $power_right [expr {$ground_left - $extra}] [expr {$power_right + $extra}]]} {
    lappend widths $wide
  } else {
    lappend widths $narrow
  }
}

# the rows beside a register file end MACRO_ROWS_HALO_X short of it, and
# rails that ran 3 to 5 um past their last strap dropped 6.5 mV at the
# memory clock buffers there. Where no pair stands within 1.5 um of such an
# end, a pair is added 0.4 um inside it
set row_gap $::env(MACRO_ROWS_HALO_X)
set added {}
foreach file $::corr_slice_register_files {
  set left_end [expr {[lindex $file 0] - $row_gap}]
  set right_end [expr {[lindex $file 1] + $row_gap}]
  set left_covered 0
  set right_covered 0
  foreach ground $pairs {
    set power [expr {$ground + $narrow + $spacing}]
    if {$power < $left_end && $power > $left_end - 1.5} {
      set left_covered 1
    }
    if {$ground > $right_end && $ground < $right_end + 1.5} {
      set right_covered 1
    }
  }
  if {!$left_covered && $left_end > 0} {
    lappend added [expr {$left_end - 0.4 - $narrow - $spacing}]
  }
  if {!$right_covered && $right_end < $core_width} {
    lappend added [expr {$right_end + 0.4}]
  }
}

# added pairs snap to the 24 nm grid that the kit's deck wants for M5
# edges, as the regular pairs do
foreach ground $added {
  lappend pairs [expr {$offset + 0.024 * round(($ground - $offset) / 0.024)}]
  lappend widths $narrow
}

# straps, inner edges kept
foreach ground $pairs width $widths {
  set center [expr {$ground - ($width - $narrow) / 2}]
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $core_width \
    -offset [format %.3f $center] -number_of_straps 1 -starts_with GROUND
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the macros' supply pins are M4 bars across their width, which the core
# straps cross, so the macro grid only adds the vias. M5 straps of a macro
# grid make pdngen cut the core straps 0.072 um short of the macro, which
# leaves them joined to nothing but the macro's own pins
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memories] \
  -halo {0 0 0 0}
add_pdn_connect -grid memories -layers {M4 M5}
