# -----------------------------------------------------------------------------
# cts_repair.tcl  Port budgets from the built tree, then repair
# -----------------------------------------------------------------------------

# The port delays count from the mean clock arrival at the registers, which is
# known only now, so the project SDC is read again with the tree marked built.
set ::clock_tree_built 1
source $::env(SVE_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
