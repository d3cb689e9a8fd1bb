source [file join [file dirname [info script]] session.tcl]
source $::env(KIT_LAYER_RC)

set block [ord::get_db_block]
set file [open $::env(KIT_BANNED)]
set banned [split [string trim [read $file]] \n]
close $file

# the banned cells and the flow's own list stay out of the repair
set_dont_use [concat $banned $::env(KIT_DONT_USE)]

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# a swap notifies the global router, which must be set up. No wire changes,
# so its incremental round is never closed
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(KIT_REPAIR_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_size_down \
  -skip_buffering -skip_buffer_removal -skip_last_gasp -match_cell_footprint

set swaps [open $::env(KIT_SWAPS) w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    error "kit: $name is new"
  }
  if {[dict get $masters $name] ne $master} {
    puts $swaps [list $name $master]
    puts "kit: repair [dict get $masters $name] $master"
    incr count
  }
}
close $swaps
puts "kit: $count swaps, setup WNS [format %.2f [get_property [lindex [find_timing_paths -path_delay max] 0] slack]] ps"
