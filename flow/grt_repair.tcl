# -----------------------------------------------------------------------------
# grt_repair.tcl  Stage balance and shift-mode hold at global route
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] repair_tools.tcl]
read_mode $::env(SVE_SDC_FILE)
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Repairs
# -----------------------------------------------------------------------------
# The flow's own repair above left the lagging stages where routing found
# them, so they are balanced again on the global routes.
global_route -start_incremental
balance_stages 0.45 -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_shift_hold $::env(SVE_SDC_FILE) $::env(SVE_SHIFT_SDC) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt
estimate_parasitics -global_routing

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
stage_table "at global route"
