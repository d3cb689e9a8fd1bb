read_db $::env(EFATE_CORR_ODB)

# cells are too small to draw at this scale: show the placement density
# in 6 um bins, with the fences
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 6
gui::set_heatmap Placement GridY 6
gui::set_heatmap Placement ShowLegend 1

# the offscreen view has no size of its own: name the area and the width
set box [[ord::get_db_block] getDieArea]
set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
  ord::dbu_to_microns $value
}]
save_image -area $area -width 480 $::env(EFATE_CORR_IMAGE)
