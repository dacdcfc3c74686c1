# -----------------------------------------------------------------------------
# sve_shift.sdc  Scan shift mode constraints
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
set core_period 50.0
set apb_period  50.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk     -period $apb_period  [get_ports pclk]

# -----------------------------------------------------------------------------
# Test pins
# -----------------------------------------------------------------------------
# Every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Every reset comes straight from its pin, so the tester holds them inactive
set_case_analysis 1 [get_ports scan_mode]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The tester drives and samples every pin at 30% of the shift period.
set spec_delay [expr {0.3 * $core_period}]
set rec_delay  [expr {0.3 * $core_period}]
set apb_delay  [expr {0.3 * $apb_period}]
set scan_share 0.3

source constraints/sve_interface.sdc
