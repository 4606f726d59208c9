# ==================================================================
# cut_rows.tcl
# Row cuts around macros with the plan's keep-outs
# ==================================================================

# No rows inside a macro's halo, so no cell can be legalised there
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 10
