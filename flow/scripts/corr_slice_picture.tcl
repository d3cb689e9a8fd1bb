read_db $::env(CORR_SLICE_ODB)

# cells, macros and the clock nets, without supply and signal wires
save_image -width 360 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} $::env(CORR_SLICE_PICTURE)
