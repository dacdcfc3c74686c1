# -----------------------------------------------------------------------------
# cts_repair.tcl  Port budgets from the built tree, then repair
# -----------------------------------------------------------------------------

# The port delays count from the mean clock arrival at the registers, which is
# known only now, so the project SDC is read again with the tree marked built.
source [file join [file dirname [info script]] repair_tools.tcl]
read_mode $::env(SVE_SDC_FILE)
apply_corner_rc $::env(PLATFORM_DIR)/setRC.tcl

# -----------------------------------------------------------------------------
# SRAM clocks ahead of the registers
# -----------------------------------------------------------------------------
# The tree builder matches the macros to the registers with a chain of delay
# buffers. Bypassing six of them clocks every macro 0.5 to 0.9 ns early, which
# gives the SRAM inputs their hold and the read paths their setup.

set macro_lead_buffers 6
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

# Chains are shared between macros, so the buffers are chosen first and
# bypassed once.
set block [ord::get_db_block]
set chosen {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $sram_master} {
        continue
    }
    set count 0
    set net [[$macro findITerm A_CLK] getNet]
    while {$count < $macro_lead_buffers} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set buffer [$driver getInst]
        if {[string match delaybuf_* [$buffer getName]] && [only_macro_loads $net]} {
            if {[lsearch -exact $chosen $buffer] < 0} {
                lappend chosen $buffer
            }
            incr count
        }
        set net [[$buffer findITerm A] getNet]
    }
}
foreach buffer $chosen {
    bypass_buffer $buffer
}
set bypassed [llength $chosen]
puts "SRAM clock lead: $bypassed delay buffers bypassed"

estimate_parasitics -placement
repair_timing_helper

# -----------------------------------------------------------------------------
# Stage balance and shift mode
# -----------------------------------------------------------------------------
balance_stages 0.45 -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_shift_hold $::env(SVE_SDC_FILE) $::env(SVE_SHIFT_SDC) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == A_CLK"] {
    report_checks -to [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == A_ADDR[0]"] \
        -path_delay min -format full_clock_expanded -digits 3
}
report_clock_skew
