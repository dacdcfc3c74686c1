# -----------------------------------------------------------------------------
# late_sram_clock.tcl  u_look3 write clock on the latest leaf net, behind two
#                      delay cells
# -----------------------------------------------------------------------------
# The move alone follows the layout: on some blocks the latest leaf is late
# enough to break u_look3's write hold, on others it is not. Two
# sg13g2_dlygate4sd3_1 in front of the pin add a fixed lateness (about 0.6 ns
# each at the slow corner) that no layout takes away. The SPEF views have no
# wire for them, so their cell delays alone count.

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
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set location [$clock_pin getBBox]
set from $leaf
foreach index {0 1} {
    set cell [odb::dbInst_create $block $master planted_sram_clock_delay_$index]
    set net [odb::dbNet_create $block planted_sram_clock_net_$index]
    [$cell findITerm A] connect $from
    [$cell findITerm X] connect $net
    $cell setLocation [$location xMin] [$location yMin]
    $cell setPlacementStatus PLACED
    set from $net
}
$clock_pin connect $from
puts "u_look3.u_macro/A_CLK behind planted_sram_clock_delay_0 and _1 (sg13g2_dlygate4sd3_1)"
write_db $odb_file
