# -----------------------------------------------------------------------------
# sve_func.sdc  Functional mode constraints
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
set core_period 8.333
set apb_period  20.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk     -period $apb_period  [get_ports pclk]

# -----------------------------------------------------------------------------
# Test pins
# -----------------------------------------------------------------------------
# Resets come from the synchronizers, not straight from the pins
set_case_analysis 0 [get_ports scan_mode]

# Scan flops take D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
set spec_delay 5.4
set rec_delay  3.3
set apb_delay  10.0
set scan_share 0.3

source constraints/sve_interface.sdc
