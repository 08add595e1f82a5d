# Well taps, rows cut around the macros

set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)
