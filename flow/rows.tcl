# -----------------------------------------------------------------------------
# rows.tcl  Rows cut round the macros
# -----------------------------------------------------------------------------

# The kit has no tap or end cells. Row pieces narrower than 20 um, such as the
# gap between the two macros of a look row, are dropped, because their rails
# could not reach the grid.
cut_rows -row_min_width 20
