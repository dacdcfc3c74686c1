# -----------------------------------------------------------------------------
# check_views_ports.sdc  Port timing as the Liberty model sees it
# -----------------------------------------------------------------------------
# Sourced by scripts/check_views_timing.tcl, which sets check_mode,
# check_period and check_load.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk_core -period $check_period [get_ports clk_core]
create_clock -name pclk     -period $check_period [get_ports pclk]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Test pins
# -----------------------------------------------------------------------------
# scan_en is left free in shift, as in the shift models
if {$check_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_case_analysis 1 [get_ports scan_mode]
}

# The resets are released through synchronizers, so the model keeps no
# removal check for them
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
# Every input arrives at time 0 of both clocks and every output is loaded with
# check_load. No input reaches an output without a register, so every clocked
# path into an output starts at a clock pin.
set check_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk_core pclk}} {
        lappend check_inputs $port
    }
}
set_load $check_load [all_outputs]
foreach clock {clk_core pclk} {
    set_input_delay  0.0 -clock $clock -add_delay $check_inputs
    set_output_delay 0.0 -clock $clock -add_delay [all_outputs]
}
