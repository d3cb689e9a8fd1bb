set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFH's QN inverts D as DFFHQN's does, so the swap keeps the function
# and the chains shift inverted data
# the register-clock divider stays plain: in test the clock mux bypasses
# it, so its output is never observed, and as a scan flop on its early
# branch scan_en made it a port register 390 ps off the mean in shift
set divider {clock_reset/reg_clock_divider/divided_clock*}
set swapped 0
foreach inst [$block getInsts] {
  if {[string match $divider [string map {\\ {}} [$inst getName]]]} continue
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size vt]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 941 "no scan flop SDFHx${size}_ASAP7_75t_$vt for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# the reset synchronizers' flops reset asynchronously, which no scan flop
# on ASAP7 does, so they stay plain and out of the chains
set synchronizers 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master]} {
    incr synchronizers
  } elseif {[string match $divider [string map {\\ {}} [$inst getName]]]} {
    continue
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  utl::error FLW 942 "registers without a scan twin: [join [lrange $plain 0 9] {, }]"
}
utl::info FLW 943 "scan: $swapped flops swapped to SDFH, SE on [$scan_enable getName];\
  $synchronizers asynchronous-reset synchronizer flops left out"
