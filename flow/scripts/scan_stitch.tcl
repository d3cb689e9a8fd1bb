set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
if {$count < 2 * $chains} {
  utl::error FLW 921 "scan: $count flops for $chains chains"
}

# split the flops into columns of equal count, one chain a column; each
# chain runs south on the west half of its column and back north on the
# east half, so that both ends lie near the pins on the north edge
proc corr_slice_slices {items parts} {
  set count [llength $items]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend result [lrange $items $first $last]
  }
  return $result
}

set order {}
foreach column [corr_slice_slices [lsort -integer -index 1 $flops] $chains] {
  lassign [corr_slice_slices $column 2] south north
  lappend order [concat [lsort -integer -decreasing -index 2 $south] [lsort -integer -index 2 $north]]
}

proc corr_slice_output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop [lindex $order $chain] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [corr_slice_output_net $inst]
  }

  # the tie that held the output low goes with its net
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    set ties {}
    set others [llength [$tied getBTerms]]
    foreach iterm [$tied getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr others
      }
    }
    if {$others == 0} {
      foreach inst $ties {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous
  lappend lengths [llength [lindex $order $chain]]
}
utl::info FLW 922 "scan: $chains chains of [join $lengths {, }] flops"
