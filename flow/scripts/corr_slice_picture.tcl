read_db $::env(CORR_SLICE_ODB)

# cells and macros, without the supply rails and straps
save_image -width 500 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(CORR_SLICE_PICTURE)
