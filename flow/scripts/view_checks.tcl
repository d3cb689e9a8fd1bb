# write_timing_model leaves out every derate, and the level above derates no
# timing check, so each input's setup and hold values are taken again from
# the session's derated paths, counted from the input delay as the model
# counts. An input with no path keeps its value only where paths are not
# required, and a pin checked against more than one clock keeps the model's
proc view_derated_checks {lib inputs required} {
  set report [file rootname $lib].rpt
  foreach port $inputs {
    set name [get_full_name $port]
    foreach side {max min} check {setup hold} {
      foreach edge {rise fall} {
        report_checks -path_delay $side -${edge}_from $port -format full_clock_expanded -digits 5 > $report
        set stream [open $report]
        set lines [split [read $stream] \n]
        close $stream
        set delay [lsearch -inline -regexp $lines {input external delay$}]
        set arrival [lsearch -inline -regexp $lines {data arrival time$}]
        set margin [lsearch -inline -regexp $lines {library (setup|hold) time$}]
        set uncertainty [lsearch -regexp $lines {clock uncertainty$}]
        set clock [lindex $lines [expr {$uncertainty - 1}]]
        set capture [lsearch -all -inline -regexp [lrange $lines 0 $uncertainty] {clock \S+ \((rise|fall) edge\)$}]
        if {$delay eq "" || $arrival eq "" || $margin eq "" || $uncertainty < 0 || [llength $capture] < 2} {
          if {$required} {
            utl::error FLW 942 "views: no $check path from $name"
          }
          continue
        }
        set data [expr {[lindex $arrival 0] - [lindex $delay 1]}]
        set latency [expr {[lindex $clock 1] - [lindex [lindex $capture end] 1]}]
        if {$check eq "setup"} {
          set value [expr {$data - $latency - [lindex $margin 0]}]
        } else {
          set value [expr {$latency + [lindex $margin 0] - $data}]
        }
        set derated($name,$check,$edge) [format %.5f $value]
      }
    }
  }
  file delete $report

  set stream [open $lib]
  set model [split [read $stream] \n]
  close $stream
  foreach line $model {
    if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
      incr arcs($pin,$check)
    }
  }
  set stream [open $lib w]
  set pin ""
  set check ""
  set edge ""
  set rewritten 0
  foreach line $model {
    if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
      set check ""
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
    } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    } elseif {[regexp {^(\s*values\(")[-0-9.]+("\);)$} $line -> head tail] && [info exists derated($pin,$check,$edge)]
              && $arcs($pin,$check) == 1} {
      set line $head$derated($pin,$check,$edge)$tail
      incr rewritten
    }
    puts $stream $line
  }
  close $stream
  utl::info FLW 944 "views: $rewritten setup and hold values taken from the derated paths"
}

# write_timing_model gives the pins no slew limit, so that the level above
# would judge neither an edge that reaches the partition nor one that leaves
# it: each signal pin gets the limit that the partition holds its own pins
# to, the clock-path limit on the clock pin and the library's default on
# every other input and output
proc view_pin_limits {lib clock clock_limit data_limit} {
  set stream [open $lib]
  set model [split [read $stream] \n]
  close $stream
  set stream [open $lib w]
  set pin ""
  set kind ""
  set count 0
  foreach line $model {
    puts $stream $line
    if {[regexp {^\s*(pin|bus)\("(.*)"\)} $line -> kind pin]} {
    } elseif {[regexp {^(\s*)direction : (input|output);$} $line -> indent direction] && $kind eq "pin"} {
      set limit [expr {$pin eq $clock ? $clock_limit : $data_limit}]
      puts $stream "${indent}max_transition : $limit;"
      incr count
    }
  }
  close $stream
  if {$count == 0} {
    utl::error FLW 928 "views: no signal pin in $lib"
  }
  utl::info FLW 929 "views: $count signal pins limited, $clock to $clock_limit and the others to $data_limit"
}

# the library's default_max_transition, from the first of the corner's files
# that sets one
proc view_library_limit {files} {
  foreach file $files {
    if {[string match *.gz $file]} {
      set text [exec gzip -dc $file]
    } else {
      set stream [open $file]
      set text [read $stream]
      close $stream
    }
    if {[regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $text -> limit]} {
      return $limit
    }
  }
  utl::error FLW 902 "views: no default_max_transition in the corner's libraries"
}
