# -----------------------------------------------------------------------------
# grt_repair.tcl  Stage balance at global route
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] repair_tools.tcl]
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Repairs
# -----------------------------------------------------------------------------
# The flow's own repair above left the lagging stages where routing found
# them, so they are balanced again on the global routes. The constraints are
# those that the clock-tree stage wrote. Reading an SDC over them here
# crashed the timer on its first update (signal 11 in the arrival of an input
# delay with a reference pin), so the shift-mode hold repair is left to the
# clock-tree hook and the ECO stage, which read the SDCs afresh.
global_route -start_incremental
balance_stages 0.45 -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt
estimate_parasitics -global_routing

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
stage_table "at global route"
