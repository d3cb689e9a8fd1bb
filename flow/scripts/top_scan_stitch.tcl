source $::env(EFATE_CORR_HOOKS)/top_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [top_block_plan]
set center [expr {round([dict get $plan spine_center] * $dbu)}]
set west_x1 [expr {round([dict get $plan west_x1] * $dbu)}]
set east_x0 [expr {round([dict get $plan east_x0] * $dbu)}]

# scan flops {inst x y} by domain and place: the bus stages, the register
# domain, the rest of the west strip, and the spine with the east strip
set register_clock [[[$block findInst clock_reset/reg_clock_mux/mux_cell] findITerm Y] getNet]
set bus {}
set registers {}
set west {}
set spine {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[string match {cube_bus/*} [string map {\\ {}} [$inst getName]]]} {
    lappend bus $flop
  } elseif {[[$inst findITerm CLK] getNet] eq $register_clock} {
    lappend registers $flop
  } elseif {[lindex $flop 1] < $west_x1} {
    lappend west $flop
  } else {
    lappend spine $flop
  }
}

proc top_parts {items parts} {
  set count [llength $items]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend result [lrange $items [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $result
}

# a loop that leaves along the first half of the flops in x and comes back
# along the second, so that it starts and ends on the side of the spine
proc top_loop {flops outward} {
  lassign [top_parts [lsort -integer -index 1 $flops] 2] out back
  set away [expr {$outward eq "south" ? "-decreasing" : "-increasing"}]
  set toward [expr {$outward eq "south" ? "-increasing" : "-decreasing"}]
  return [concat [lsort -integer $away -index 2 $out] [lsort -integer $toward -index 2 $back]]
}

# four parts of a set of flops, two to each side of the spine
proc top_quarters {flops} {
  lassign [top_parts [lsort -integer -index 2 $flops] 2] south north
  lassign [top_parts [lsort -integer -index 1 $south] 2] first second
  lassign [top_parts [lsort -integer -index 1 $north] 2] fourth third
  return [list $first $second $third $fourth]
}

# core chains: partitions 0 to 7 first, as the RTL connects them, then the
# top's own flops from partition 7 at the east end of the north row: a lane
# of the spine flops west on its upper half, the rest of the west strip and
# the register domain, each in four parts walked as loops from the spine,
# and the lower half of the lane east to the scan outputs on the east edge
set register_parts [top_quarters $registers]
set west_parts [top_quarters $west]
set lanes [top_parts [lsort -integer -index 2 $spine] 4]
set order {}
for {set chain 0} {$chain < 4} {incr chain} {
  set side [expr {$chain < 2 ? "south" : "north"}]
  lassign [top_parts [lsort -integer -index 2 [lindex $lanes $chain]] 2] lower upper
  lappend order [concat [lsort -integer -decreasing -index 1 $upper] \
    [top_loop [lindex $west_parts $chain] $side] \
    [top_loop [lindex $register_parts $chain] $side] \
    [lsort -integer -index 1 $lower]]
}

# bus chains: one to each side of the spine, through the three stages from
# west to east, each stage's two columns walked as a loop from the spine
lassign [top_parts [lsort -integer -index 2 $bus] 2] south north
foreach flops [list $south $north] side {south north} {
  set stages {{} {} {}}
  foreach flop $flops {
    set x [lindex $flop 1]
    set stage [expr {$x < $west_x1 ? 0 : $x > $east_x0 ? 2 : 1}]
    lset stages $stage [concat [lindex $stages $stage] [list $flop]]
  }
  set chain {}
  foreach stage $stages {
    set chain [concat $chain [top_loop $stage $side]]
  }
  lappend order $chain
}

proc top_output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# the last partition in slice order hands the core chains to the top's flops
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "corr_slice"} {
    lappend partitions [$inst getName]
  }
}
set last_partition [$block findInst [lindex [lsort -dictionary $partitions] end]]

set lengths {}
for {set chain 0} {$chain < 6} {incr chain} {
  set flops [lindex $order $chain]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  if {$chain < 4} {
    # the RTL net from the last partition to the port stays on the
    # partition and feeds the top's first flop; the port takes the last
    set previous [$scan_out getNet]
    set source [$last_partition findITerm "scan_out\[$chain\]"]
    if {$previous eq "NULL" || [$source getNet] ne $previous} {
      utl::error FLW 951 "scan: scan_out\[$chain\] is not driven by [$last_partition getName]"
    }
    $scan_out disconnect
    $previous rename "partition_scan_out_$chain"
  } else {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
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
  }

  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [top_output_net $inst]
  }
  $scan_out connect $previous
  lappend lengths [llength $flops]
}
utl::info FLW 952 "scan: top segments of core chains 0 to 3 hold [join [lrange $lengths 0 3] {, }] flops\
  ([llength $registers] of the register domain, [llength $west] more in the west strip,\
  [llength $spine] in the spine and east strip);\
  bus chains 4 and 5 hold [join [lrange $lengths 4 5] {, }]"
