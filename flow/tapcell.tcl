# TAPS

# Rows stop 5 um short of every macro, and row pieces too short to hold a tap in
# reach of their ends are dropped, so the edge channels beside the macros stay free
# for routing.
cut_rows -halo_width_x 5.0 -halo_width_y 5.0 -row_min_width 14.0
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)
