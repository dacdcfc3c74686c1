# -----------------------------------------------------------------------------
# one_corner.tcl  One corner's views, a routed database and its constraints
# -----------------------------------------------------------------------------
# Sourced by the project's own reports, which load one corner per session.
# load_one_corner reads the cell and SRAM Liberty of CORNER (slow or fast),
# the database ODB, the SDC of MODE (func unless given) with the tree built
# and propagated clocks, and SPEF if it is given (else placement estimates).

proc load_one_corner {corner odb spef {mode func}} {
    switch $corner {
        slow { set pattern {slow_1p08V_125C} }
        fast { set pattern {fast_1p32V_m*C} }
        default { error "one_corner.tcl: unknown corner $corner" }
    }
    define_corners $corner
    foreach lib [concat \
        [glob $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
              $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
        [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_*.lib]] {
        if {[string match *$pattern* $lib]} {
            read_liberty -corner $corner $lib
        }
    }
    read_db $odb

    set ::clock_tree_built 1
    uplevel #0 source constraints/sve_$mode.sdc
    set_propagated_clock [all_clocks]

    if {$spef ne ""} {
        read_spef $spef
    } else {
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
        estimate_parasitics -placement
    }
}
