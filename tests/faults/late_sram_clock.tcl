# -----------------------------------------------------------------------------
# late_sram_clock.tcl  u_look3 write clock on the latest leaf net
# -----------------------------------------------------------------------------

set variant eco
set odb_file build/flow/results/ihp-sg13g2/sve/$variant/6_final.odb
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $odb_file
read_spef build/flow/results/ihp-sg13g2/sve/$variant/6_final.spef
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_propagated_clock [all_clocks]

# Latest register clock pin of clk_core
set latest ""
set latest_arrival ""
foreach pin [all_registers -clock clk_core -rise_clock clk_core -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$latest eq "" || $arrival > $latest_arrival} {
        set latest $pin
        set latest_arrival $arrival
    }
}
if {$latest eq ""} {
    error "no clk_core register clock pin has an arrival"
}

set block [ord::get_db_block]
set leaf [[sta::sta_to_db_pin $latest] getNet]
set clock_pin [[$block findInst u_look3.u_macro] findITerm A_CLK]
puts "u_look3.u_macro/A_CLK moved from [[$clock_pin getNet] getName] to [$leaf getName] ([get_full_name $latest] at [format %.3f $latest_arrival] ns)"
$clock_pin disconnect
$clock_pin connect $leaf
write_db $odb_file
