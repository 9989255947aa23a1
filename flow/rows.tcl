# Rows keep a halo from every macro, so the pin edges stay free for the router.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
