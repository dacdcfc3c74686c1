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
source [file join [file dirname [info script]] sram_lead.tcl]
# The lead moved by up to 0.18 ns between the wire estimate here and the
# routed block, so it is only reported, and the ECO stage sets it on the
# routed block.
estimate_parasitics -placement
check_sram_lead "SRAM clock lead" 0.5 0.9 0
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
