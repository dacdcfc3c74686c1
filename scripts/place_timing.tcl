# -----------------------------------------------------------------------------
# place_timing.tcl  Slow-corner timing of the placed design, functional mode
# -----------------------------------------------------------------------------
# Run from the repository root with PLACED_ODB set; REPAIR=1 repairs setup first.

define_corners slow fast
foreach corner {slow fast} {
    foreach lib [glob $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_1p*V_*C.lib \
        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_${corner}_*.lib] {
        if {![string match *1p35V* $lib] && ![string match *1p65V* $lib]} {
            read_liberty -corner $corner $lib
        }
    }
}
read_db $::env(PLACED_ODB)

# Sign-off's functional view: test pins held by case analysis
source constraints/sve_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

if {[info exists ::env(REPAIR)] && $::env(REPAIR)} {
    repair_timing -setup -repair_tns 100 -verbose
    if {[info exists ::env(REPAIRED_ODB)]} {
        write_db $::env(REPAIRED_ODB)
    }
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -path_group clk_core -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3
