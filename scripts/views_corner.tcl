# -----------------------------------------------------------------------------
# views_corner.tcl  One corner of the final block with given constraints
# -----------------------------------------------------------------------------

# The constraints script runs before the SPEF is read, because a load set
# after it is timed wrongly until it is read again.
proc load_views_corner {corner odb spef constraints} {
    switch $corner {
        slow    { set cells slow_1p08V_125C; set sram slow_1p08V_125C }
        fast    { set cells fast_1p32V_m40C; set sram fast_1p32V_m55C }
        default { error "views_corner.tcl: unknown corner $corner" }
    }
    define_corners $corner
    read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner \
        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram.lib
    read_db $odb

    uplevel #0 $constraints
    read_spef -corner $corner $spef
}
