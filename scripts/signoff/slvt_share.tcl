read_db $::env(CHECK_DB)
if {$::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# instances by threshold voltage, fill, decap, taps and macros apart
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock] || [$master isPad]} {
    set group macro
  } elseif {$type eq "CORE_WELLTAP"} {
    set group tap
  } elseif {[string match DECAP* $name]} {
    set group decap
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
    set group fill
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> threshold]} {
    set group $threshold
  } else {
    set group other
  }
  dict incr counts $group
  if {$group eq "other"} {
    puts "unknown $name"
  }
}
dict for {group count} $counts {
  puts "count $group $count"
}
