read_db $::env(EFATE_CORR_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set white "#ffffff"
set orange "#ffa040"
set pink "#ff70ff"
set size 11

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# cells, partitions and fences; the tool's own instance names are replaced
# by the labels below
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 6
gui::set_heatmap Placement GridY 6
gui::set_heatmap Placement ShowLegend 0
gui::set_heatmap Placement Alpha 35

# partitions and the strips beside them
set west_x1 1e12
set east_x0 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {partition\\?\[(\d+)\\?\]} [$inst getName] -> index
  lassign [centre [$inst getBBox]] x y
  add_label -position [list $x [expr {$y + 40}]] -anchor center -color $white -size 14 "partition $index"
  set west_x1 [expr {min($west_x1, [[$inst getBBox] xMin])}]
  set east_x0 [expr {max($east_x0, [[$inst getBBox] xMax])}]
}
set west_x [microns [expr {([[$block getCoreArea] xMin] + $west_x1) / 2}]]
add_label -position [list $west_x 330] -anchor center -color $white -size $size "west"
add_label -position [list $west_x 322] -anchor center -color $white -size $size "strip"
add_label -position [list [microns $east_x0] 300] -anchor "right center" -color $white -size $size "east strip ->"

# fences, as placement left them; the clock tree step removes them
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lassign [centre $box] x y
  set name [$region getName]
  switch $name {
    west {
      add_label -position [list $x 70] -anchor center -color $orange -size $size "fence"
      add_label -position [list $x 62] -anchor center -color $orange -size $size "west"
    }
    readout {
      add_label -position [list [microns [expr {[$box xMin] - 2 * $dbu}]] 235] -anchor "right center" \
        -color $orange -size $size "fence readout ->"
    }
    default {
      add_label -position [list $x [microns [expr {[$box yMax] + 14 * $dbu}]]] -anchor "bottom center" \
        -color $orange -size $size "fence $name"
    }
  }
}

# bus stages: their data flops, in the colours of highlight groups 0 to 2
set stages {first_data 1 #40ff40 second_data 2 #ffff40 cube_out_data 3 #40ffff}
set group 0
foreach {register stage colour} $stages {
  select -type Inst -name "cube_bus/${register}*" -highlight $group
  set x0 1e12
  set x1 0
  foreach inst [$block getInsts] {
    if {[string match "cube_bus/${register}*" [string map {\\ {}} [$inst getName]]]} {
      set x0 [expr {min($x0, [[$inst getBBox] xMin])}]
      set x1 [expr {max($x1, [[$inst getBBox] xMax])}]
    }
  }
  set x [microns [expr {($x0 + $x1) / 2}]]
  set anchor [expr {$stage == 3 ? "right center" : "left center"}]
  set offset [expr {$stage == 3 ? -4 : 4}]
  add_label -position [list [expr {$x + $offset}] 372] -anchor $anchor -color $colour -size $size "bus stage $stage"
  incr group
}
gui::clear_selections

# the spine's clock tree is built after placement: its buffers are read
# from the database of the clock tree step
set tree_db [odb::dbDatabase_create]
odb::read_db $tree_db $::env(EFATE_CORR_TREE_ODB)
set tree [[$tree_db getChip] getBlock]
set buffers {}
foreach inst [$tree getInsts] {
  if {[regexp {^clock_(tap|trunk|branch)_(\d+)$} [$inst getName] -> kind index] || \
      [regexp {^clock_(center)$} [$inst getName] -> kind]} {
    lassign [centre [$inst getBBox]] x y
    switch $kind {
      tap { set text "tap $index"; set side below }
      branch { set text "branch $index"; set side below }
      trunk { set text "trunk $index"; set side above }
      center { set text "centre"; set side above }
    }
    add_label -position [list $x $y] -anchor center -color $pink -size 16 "+"
    # the first trunk stage stands at the die's west edge
    set anchor [expr {$x < 20 ? "left" : "center"}]
    if {$side eq "above"} {
      add_label -position [list $x [expr {$y + 6}]] -anchor "bottom $anchor" -color $pink -size $size $text
    } else {
      add_label -position [list $x [expr {$y - 6}]] -anchor "top $anchor" -color $pink -size $size $text
    }
    lappend buffers $text
  }
}
if {[llength $buffers] != 12} {
  utl::error FLW 958 "picture: [llength $buffers] spine clock buffers in $::env(EFATE_CORR_TREE_ODB), expected 12"
}

# the offscreen view has no size of its own: name the area and the width
set box [$block getDieArea]
set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
save_image -area $area -width 900 $::env(EFATE_CORR_IMAGE)
