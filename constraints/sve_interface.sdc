# -----------------------------------------------------------------------------
# sve_interface.sdc  Ports, derates and clock crossings of every mode
# -----------------------------------------------------------------------------
# Sourced by each mode file after its clocks and case analysis. File paths
# count from the repository root, where both the flow and sign-off run.

# -----------------------------------------------------------------------------
# Uncertainty and derates
# -----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# -----------------------------------------------------------------------------
# Port groups
# -----------------------------------------------------------------------------
set spec_inputs  [get_ports {spec_valid spec_sop spec_data[*]}]
set spec_outputs [get_ports spec_ready]
set rec_inputs   [get_ports rec_ready]
set rec_outputs  [get_ports {rec_valid rec_data[*]}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Chain 7 holds the pclk flops, chains 0 to 6 the clk_core flops.
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_apb_inputs   [get_ports scan_in[7]]
set scan_apb_outputs  [get_ports scan_out[7]]
set scan_controls     [get_ports {scan_en scan_mode}]

# -----------------------------------------------------------------------------
# clk_core interfaces
# -----------------------------------------------------------------------------
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_SDC_TCL)
}

set core_outside [at_mean_arrival clk_core]
set core_scan_delay [expr {$scan_share * $core_period}]

set_input_delay  {*}$core_outside -max $spec_delay $spec_inputs
set_input_delay  {*}$core_outside -min 0.0         $spec_inputs
set_output_delay {*}$core_outside -max $spec_delay $spec_outputs
set_output_delay {*}$core_outside -min 0.0         $spec_outputs

set_input_delay  {*}$core_outside -max $rec_delay $rec_inputs
set_input_delay  {*}$core_outside -min 0.0        $rec_inputs
set_output_delay {*}$core_outside -max $rec_delay $rec_outputs
set_output_delay {*}$core_outside -min 0.0        $rec_outputs

set_input_delay  {*}$core_outside -max $core_scan_delay $scan_core_inputs
set_input_delay  {*}$core_outside -min 0.0              $scan_core_inputs
set_output_delay {*}$core_outside -max $core_scan_delay $scan_core_outputs
set_output_delay {*}$core_outside -min 0.0              $scan_core_outputs
set_input_delay  {*}$core_outside -max $core_scan_delay $scan_controls
set_input_delay  {*}$core_outside -min 0.0              $scan_controls

# -----------------------------------------------------------------------------
# pclk interfaces
# -----------------------------------------------------------------------------
set apb_outside [at_mean_arrival pclk]
set apb_scan_delay [expr {$scan_share * $apb_period}]

set_input_delay  {*}$apb_outside -max $apb_delay $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0        $apb_inputs
set_output_delay {*}$apb_outside -max $apb_delay $apb_outputs
set_output_delay {*}$apb_outside -min 0.0        $apb_outputs

set_input_delay  {*}$apb_outside -max $apb_scan_delay $scan_apb_inputs
set_input_delay  {*}$apb_outside -min 0.0             $scan_apb_inputs
set_output_delay {*}$apb_outside -max $apb_scan_delay $scan_apb_outputs
set_output_delay {*}$apb_outside -min 0.0             $scan_apb_outputs

# scan_en and scan_mode reach flops of both clocks
set_input_delay  {*}$apb_outside -max $apb_scan_delay -add_delay $scan_controls
set_input_delay  {*}$apb_outside -min 0.0             -add_delay $scan_controls

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
set crossing_bound 8.333

# Both resets are asserted asynchronously and released through a two-flop
# synchronizer, so only the wire to the synchronizers is bounded and hold has
# no meaning. In scan the bound covers every flop's reset pin.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------
# clk_core and pclk are asynchronous. Every path between them ends on a
# synchronizer or on data held stable while a handshake crosses, so the bound
# only keeps the wires short and hold has no meaning.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
