# ----------------------------------------------------------------------
# tapcell.tcl
# Well taps, with rows cut around the macro halos
# ----------------------------------------------------------------------

# Rows within 10 um of an SRAM are removed, which is the macros' halo.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 10 -halo_width_y 10
