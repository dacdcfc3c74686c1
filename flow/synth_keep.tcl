# -----------------------------------------------------------------------------
# synth_keep.tcl  Lag units keep their own hierarchy
# -----------------------------------------------------------------------------

# Each lag unit is a module of its own, so flat synthesis cannot merge equal
# pipeline registers across units into one flop with a die-wide fanout.
# Elaboration gives every UNIT value its own module name, hence the wildcard.
setattr -mod -set keep_hierarchy 1 sve_lag_unit*
