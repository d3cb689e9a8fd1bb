# hold after the route, on the routed ECO's own extraction. On the
# partition, the route step takes the code_block[7] input from M3 to M5,
# which removes some 40 ps of wire delay at FF from the input to its pin
# flop; hold there then read -10.6 ps at FF against the port's minimum
# input delay. Each endpoint under the floor gets plain buffers ahead of its
# pin, one at a time until it meets the floor at every loaded corner, at
# most three; only the new cells move in legalization, and the nets that
# they split are listed for the route step after this one. The buffers are
# joined in odb, so that no resizer round strips wires in this session.
source $::env(KIT_HOOKS)/kit_eco_lib.tcl
set folder $::env(KIT_FOLDER)
kit_read $::env(RESULTS_DIR)/kit_4_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set floor $::env(KIT_SWAP_HOLD_FLOOR)
set cell [$db findMaster $::env(KIT_HOLD_BUFFER)]
if {$cell eq "NULL" || [lsearch -exact [kit_read_list $folder/banned.txt] $::env(KIT_HOLD_BUFFER)] >= 0} {
  utl::error FLW 930 "kit: hold buffer $::env(KIT_HOLD_BUFFER) is not an allowed cell"
}
set changed {}
kit_constraints $folder/routed.spef $changed
kit_report routed

# the endpoints under the floor at each loaded corner
proc kit_hold_ends {floor} {
  set ends {}
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $floor] {
      dict set ends [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
    }
  }
  return $ends
}

proc kit_hold_slack {pin} {
  set worst INF
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -to $pin] {
      set slack [get_property $path slack]
      if {$worst eq "INF" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# fillers make way for the new cells; the route step places them again
remove_fillers
set count 0
set ends [kit_hold_ends $floor]
utl::info FLW 931 "kit: [dict size $ends] endpoints under the hold floor of $::env(KIT_SWAP_HOLD_FLOOR) ps"
dict for {pin_name pin} $ends {
  for {set added 0} {[kit_hold_slack $pin] < $floor} {incr added} {
    if {$added == 3} {
      utl::error FLW 932 "kit: hold at $pin_name stays at [kit_hold_slack $pin] ps after three buffers"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      utl::error FLW 933 "kit: hold endpoint $pin_name is not a cell pin"
    }
    set old [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    incr count
    set name kit_hold_$count
    set inst [odb::dbInst_create $block $cell $name]
    set net [odb::dbNet_create $block kit_hold_net_$count]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $net
    foreach buffer_pin [$inst getITerms] {
      set mterm [$buffer_pin getMTerm]
      if {[$mterm getSigType] ni {SIGNAL}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        $buffer_pin connect $old
      } else {
        $buffer_pin connect $net
      }
    }
    lappend changed [$old getName] [$net getName]
    global_connect

    # only the new cell moves
    set held {}
    foreach other [$block getInsts] {
      if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
        $other setPlacementStatus LOCKED
        lappend held $other
      }
    }
    detailed_placement
    foreach other $held {
      $other setPlacementStatus PLACED
    }
    kit_parasitics $folder/routed.spef [lsort -unique $changed]
    utl::info FLW 934 "kit: $name ($::env(KIT_HOLD_BUFFER)) ahead of $pin_name at [$inst getLocation]: hold [format %.2f [kit_hold_slack $pin]] ps"
  }
}
check_placement
kit_report held
kit_write_list $folder/hold_nets.txt [lsort -unique $changed]
utl::info FLW 935 "kit: $count hold buffers, [llength [lsort -unique $changed]] nets to route"
kit_write $::env(RESULTS_DIR)/kit_4_hold.odb
