read_db $::env(EFATE_CORR_ODB)

# cells, partitions and the signal and clock wires, without the supply mesh
# the offscreen view has no size of its own: name the area and the width
set box [[ord::get_db_block] getDieArea]
set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
  ord::dbu_to_microns $value
}]
save_image -area $area -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(EFATE_CORR_IMAGE)
