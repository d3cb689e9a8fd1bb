# the worst slew, at the slow corner's estimate, of the input pins on a net
proc corr_slice_net_slew {net} {
  set name [string map {\\ {}} [$net getName]]
  set worst 0
  foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# instances cut into two halves across the wider side of their box
proc corr_slice_bisect {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
  }} $axis] $insts]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}

# The tree builder gives each gated branch a root buffer at its clock gate
# that drives all of the branch's next-level buffers over the branch's whole
# box: on the closure, each drain row's root drove 16 BUFx12f spread over
# 24 x 31 um, the four rows' nets crossed the same box, and the routed
# layout read up to 121.7 ps at their inputs at SS against the limit of 90.
# A clock net whose buffer loads read over the limit at the slow corner's
# placement estimate gets a level more: its loads are cut into four groups
# by place, and each group gets a buffer at its centre, so that the root
# drives four buffers and each new buffer its group's neighbours. The new
# buffer is the smallest of the tree's list, a BUFx4: on the closure's
# placement it drove its group at 45 ps, where a BUFx12f made the rows'
# clocks 8 ps earlier than before and cost as much setup on the paths into
# them; with the BUFx4 they come about 9 ps later, on the side those paths
# need. The repair after the tree sees the new latency.
proc corr_slice_split_slow_nets {limit} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set loads {}
    set buffers_only 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend loads $inst
      } else {
        set buffers_only 0
      }
    }
    if {$driver eq "NULL" || !$buffers_only || [llength $loads] < 8} continue
    set slew [corr_slice_net_slew $net]
    if {$slew > $limit} {
      lappend over [list $net $driver $loads $slew]
    }
  }
  set count 0
  set changed {}
  foreach entry $over {
    lassign $entry net driver loads slew
    set groups {}
    foreach half [corr_slice_bisect $loads] {
      lappend groups {*}[corr_slice_bisect $half]
    }
    foreach group $groups {
      set xs 0
      set ys 0
      foreach inst $group {
        lassign [$inst getLocation] x y
        incr xs $x
        incr ys $y
      }
      set name "clkbuf_split_$count"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set child [odb::dbNet_create $block "clknet_split_$count"]
      $child setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $child
      foreach inst $group {
        set input [$inst findITerm A]
        $input disconnect
        $input connect $child
      }
      $buffer setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend changed $child
      incr count
    }
    lappend changed $net
    utl::info FLW 924 "cts: [$net getName] read [format %.1f $slew] ps at its [llength $loads] buffer loads,\
      over $limit: four BUFx4 take them in groups"
  }
  utl::info FLW 925 "cts: [llength $over] clock nets over $limit ps got a level, $count buffers"
  if {![llength $over]} {
    return
  }
  detailed_placement
  estimate_parasitics -placement
  foreach net $changed {
    set slew [corr_slice_net_slew $net]
    utl::info FLW 926 "cts: [$net getName] reads [format %.1f $slew] ps"
    if {$slew > $limit} {
      utl::error FLW 927 "cts: [$net getName] reads [format %.1f $slew] ps after the split, over $limit"
    }
  }
}
