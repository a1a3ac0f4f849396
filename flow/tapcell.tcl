# ============================================================================
# tapcell.tcl : rows cut around the macros
# ============================================================================

# The kit needs no tap cells. Rows keep 1 um off every macro, and the row
# pieces left in the 32.64 um gaps between the edge macros are dropped,
# because their keep-outs cover them whole.
cut_rows -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 40.0
