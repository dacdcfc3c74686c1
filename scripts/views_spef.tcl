# -----------------------------------------------------------------------------
# views_spef.tcl  SPEF view of one corner
# -----------------------------------------------------------------------------
# Run from the repository root with SPEF_ODB (the final database),
# SPEF_CORNER (slow or fast) and SPEF_OUT (the file to write).

read_db $::env(SPEF_ODB)

# -----------------------------------------------------------------------------
# Nominal extraction
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# -----------------------------------------------------------------------------
# Corner scaling
# -----------------------------------------------------------------------------
# The kit's OpenRCX rules hold the nominal process only. Ground and coupling
# capacitance are scaled by 12% up for slow and down for fast, the spread that
# the sign-off extraction applies, and resistance stays at nominal. One corner
# is written per session because adjust_rc scales the extracted values afresh
# on each call.
switch $::env(SPEF_CORNER) {
    slow    { set factor 1.12 }
    fast    { set factor 0.88 }
    default { error "views_spef.tcl: unknown corner $::env(SPEF_CORNER)" }
}
adjust_rc -gndc_factor $factor -cc_factor $factor
write_spef $::env(SPEF_OUT)
