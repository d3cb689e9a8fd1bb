# the signal nets of the cells that a stopped detailed route names. The
# error itself says only DRT-1231, and the pin is named in the session's log
proc route_stuck_nets {message} {
  set block [ord::get_db_block]
  set words [regexp -all -inline {[^\s']+} $message]
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  if {[file exists $log]} {
    set stream [open $log]
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]] {
      lappend words $pin
    }
    close $stream
  }
  set stuck {}
  foreach word $words {
    set inst [$block findInst [file dirname $word]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $word]
    }
    if {$inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend stuck [$iterm getNet]
        }
      }
    }
  }
  return [lsort -unique $stuck]
}

# each marker of a detailed route's report as the list of its signal and
# clock nets
proc route_markers {report} {
  set block [ord::get_db_block]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set markers {}
  foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    set nets {}
    foreach {word name} [regexp -all -inline {net:(\S+)} $names] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 939 "route: marker on $name, which is no net of the block"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    lappend markers $nets
  }
  return $markers
}

# the signal and clock nets that a detailed route's marker report names
proc route_marker_nets {report} {
  set nets {}
  foreach marker [route_markers $report] {
    lappend nets {*}$marker
  }
  return [lsort -unique $nets]
}
