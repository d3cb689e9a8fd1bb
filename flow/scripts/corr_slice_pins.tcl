# every signal pin on the north edge, which faces the spine
set signals {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signals [$bterm getName]
  }
}
set_io_pin_constraint -region top:* -pin_names $signals
