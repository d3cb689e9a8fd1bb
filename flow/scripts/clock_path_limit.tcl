# the clock-path slew limit of the partition's port constraints, in ps
proc corr_slice_clock_path_limit {} {
  set path [file join $::env(CORR_SLICE_CONSTRAINTS) corr_slice_ports.sdc]
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp -line {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path\s} $text -> limit]} {
    utl::error FLW 923 "no set_max_transition -clock_path in $path"
  }
  return $limit
}
