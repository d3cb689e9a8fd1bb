# the clock buffer that drives the most register clock pins of the level
# takes an RVT BUFx2
set most 0
set weakest ""
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && $sinks > $most} {
    set most $sinks
    set weakest $driver
  }
}
if {$weakest eq ""} {
  error "no clock buffer that drives a register"
}
puts "edit: [$weakest getName] ([[$weakest getMaster] getName], $most clock pins) to BUFx2_ASAP7_75t_R"
$weakest swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
