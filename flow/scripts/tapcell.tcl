# ============================================================================
# tapcell.tcl
# Row cutting around macros and well taps
# ============================================================================

# A 5 um halo around every macro leaves its pins room for access. Row pieces
# under 14 um, as beside the pins of an edge, are dropped, since they would
# hold a tap alone on rails that no strap reaches.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x 5 -halo_width_y 5 -row_min_width 14
