# The partition's supply pins in its abstract: each M5 strap of a net is a
# pin only where one of the top's M6 landing straps crosses it, at the
# landing points of signoff/corr_slice.sources.toml, which make sources-check
# compares with the top's M5 to M6 vias. The partition's own drop analysis
# is fed at the same points, so the abstract states the boundary at which
# the two levels' drops meet: the partition draws its current there, and a
# level above sees it there, not spread along 190 um of 0.12 um M5 (a
# solver that loads a block at its pin shapes' centres puts the whole
# current of a full-height strap at its middle).
#
# The rest of each strap stays under the abstract's M5 obstruction, which
# write_abstract_lef -bloat_occupied_layers makes one box over the whole
# partition, so that the layers that the top may route on are unchanged.
# Any landing off a strap, a strap with no landing, a pin on another layer
# or a strap outside the obstruction stops the rewrite.

set ::landing_pins_dir [file dirname [file normalize [info script]]]

# half the height of a pin box: the top's M6 landing straps are its height
proc landing_pins_half {} {
  source [file join $::landing_pins_dir top_plan.tcl]
  return [expr {[lindex [dict get $::top_straps M6] 0] / 2.0}]
}

proc landing_pins_read {toml} {
  set stream [open $toml]
  set text [read $stream]
  close $stream
  set landings {}
  foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(\[^\n\]*)\\\]\n" $text -> list]} {
      error "landing pins: no sources.$net in $toml"
    }
    set points {}
    foreach {all layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $list] {
      if {$layer ne "M5"} { error "landing pins: a $net landing on $layer in $toml, not on M5" }
      lappend points [list $x $y]
    }
    set rest [regsub -all {\["\w+", [-0-9.]+, [-0-9.]+\](, )?} $list {}]
    if {[string trim $rest] ne ""} { error "landing pins: unread text in sources.$net of $toml: [string range $rest 0 60]" }
    if {![llength $points]} { error "landing pins: sources.$net of $toml is empty" }
    dict set landings $net $points
  }
  return $landings
}

proc landing_pins_lines {lef} {
  set stream [open $lef]
  set lines [split [read $stream] \n]
  close $stream
  return $lines
}

# the line numbers of a block that starts with $first and ends with $last
proc landing_pins_block {lines first last} {
  set start [lsearch -exact $lines $first]
  set end [lsearch -exact $lines $last]
  if {$start < 0 || $end < $start} { error "landing pins: no block '$first' to '$last' in the abstract" }
  return [list $start $end]
}

proc landing_pins_rewrite {lef toml half} {
  set landings [landing_pins_read $toml]
  set lines [landing_pins_lines $lef]
  set eps 1e-6

  # the M5 obstruction boxes
  lassign [landing_pins_block $lines "  OBS" "END corr_slice"] obs_start obs_end
  set layer ""
  set obstruction {}
  foreach line [lrange $lines $obs_start $obs_end] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} { continue }
    if {$layer eq "M5" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      lappend obstruction [list $x0 $y0 $x1 $y1]
    }
  }

  foreach net {VDD VSS} {
    lassign [landing_pins_block $lines "  PIN $net" "  END $net"] start end
    set body [lrange $lines $start $end]
    if {[llength [lsearch -all -exact $body "    PORT"]] != 1} { error "landing pins: $net has not one PORT" }
    set straps {}
    set layer ""
    set first -1
    set last -1
    for {set i $start} {$i <= $end} {incr i} {
      set line [lindex $lines $i]
      if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        if {$layer ne "M5"} { error "landing pins: a $net pin on $layer" }
        continue
      }
      if {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        if {$layer ne "M5"} { error "landing pins: a $net shape before any layer" }
        lappend straps [list $x0 $y0 $x1 $y1]
        if {$first < 0} { set first $i }
        set last $i
        continue
      }
      if {![regexp {^\s*(PIN \S+|DIRECTION \S+ ;|USE \S+ ;|PORT|END|END \S+)$} $line]} {
        error "landing pins: unread line in $net's pin: '$line'"
      }
    }
    if {$last - $first + 1 != [llength $straps]} { error "landing pins: $net's shapes are not one run of lines" }
    if {![llength $straps]} { error "landing pins: $net has no M5 strap" }
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      set covered 0
      foreach box $obstruction {
        lassign $box ox0 oy0 ox1 oy1
        if {$ox0 <= $x0 + $eps && $oy0 <= $y0 + $eps && $x1 <= $ox1 + $eps && $y1 <= $oy1 + $eps} { set covered 1 }
      }
      if {!$covered} { error "landing pins: the $net strap $strap lies outside the M5 obstruction" }
    }
    set fed [lrepeat [llength $straps] 0]
    set pins {}
    foreach point [lsort -real -index 1 [lsort -real -index 0 [dict get $landings $net]]] {
      lassign $point x y
      set hits {}
      foreach strap $straps index [lsearch -all $straps *] {
        lassign $strap x0 y0 x1 y1
        if {$x0 - $eps <= $x && $x <= $x1 + $eps} { lappend hits $index }
      }
      if {[llength $hits] != 1} { error "landing pins: the $net landing ($x, $y) lies on [llength $hits] straps" }
      set index [lindex $hits 0]
      lassign [lindex $straps $index] x0 y0 x1 y1
      if {$y - $half < $y0 - $eps || $y + $half > $y1 + $eps} {
        error "landing pins: the $net landing ($x, $y) runs off its strap's ends ($y0, $y1)"
      }
      lset fed $index 1
      lappend pins [format "        RECT  %.3f %.3f %.3f %.3f ;" $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]]
    }
    foreach strap $straps flag $fed {
      if {!$flag} { error "landing pins: the $net strap $strap has no landing" }
    }
    set lines [lreplace $lines $first $last {*}$pins]
  }

  set stream [open $lef w]
  puts -nonewline $stream [join $lines \n]
  close $stream
  puts "landing pins: [llength [dict get $landings VDD]] on VDD and [llength [dict get $landings VSS]] on VSS in $lef"
}

# an abstract's supply pins against the landings: one M5 box for each
# landing, as wide as the strap under it and 2 * HALF tall, and none else
proc landing_pins_check {lef toml half} {
  set landings [landing_pins_read $toml]
  set lines [landing_pins_lines $lef]
  set eps 1e-6
  foreach net {VDD VSS} {
    lassign [landing_pins_block $lines "  PIN $net" "  END $net"] start end
    set boxes {}
    set layer ""
    foreach line [lrange $lines $start $end] {
      if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} { continue }
      if {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        if {$layer ne "M5"} { error "landing pins: a $net pin on $layer in $lef" }
        lappend boxes [list $x0 $y0 $x1 $y1]
      }
    }
    set points [dict get $landings $net]
    if {[llength $boxes] != [llength $points]} {
      error "landing pins: $net has [llength $boxes] pin boxes in $lef and [llength $points] landings"
    }
    foreach point $points {
      lassign $point x y
      set hits 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 - $eps <= $x && $x <= $x1 + $eps && abs(($y0 + $y1) / 2.0 - $y) < $eps
            && abs($y1 - $y0 - 2 * $half) < $eps} { incr hits }
      }
      if {$hits != 1} { error "landing pins: the $net landing ($x, $y) has $hits pin boxes in $lef" }
    }
  }
  puts "landing pins: $lef has a pin box at each landing and no other"
}

# from make or a shell: tclsh landing_pins.tcl rewrite|check LEF SOURCES
if {[info exists ::argv0] && [file tail $::argv0] eq "landing_pins.tcl"} {
  set args [lassign $::argv what]
  if {$what ni {rewrite check} || [llength $args] != 2} {
    puts stderr "usage: tclsh landing_pins.tcl rewrite|check LEF SOURCES"
    exit 1
  }
  if {[catch { landing_pins_$what {*}$args [landing_pins_half] } message]} {
    puts stderr $message
    exit 1
  }
}
