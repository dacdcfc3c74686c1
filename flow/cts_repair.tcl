# -----------------------------------------------------------------------------
# cts_repair.tcl  Port budgets from the built tree, then repair
# -----------------------------------------------------------------------------

# The port delays count from the mean clock arrival at the registers, which is
# known only now, so the project SDC is read again with the tree marked built.
set ::clock_tree_built 1
source $::env(SVE_SDC_FILE)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# SRAM clocks ahead of the registers
# -----------------------------------------------------------------------------
# The tree builder matches the macros to the registers with a chain of delay
# buffers. Bypassing six of them clocks every macro about 0.7 ns early, which
# gives the SRAM inputs their hold and the read paths their setup.

set macro_lead_buffers 6
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc only_macro_loads {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master getType] ne "BLOCK" && ![string match delaybuf_* [[$iterm getInst] getName]]} {
            return 0
        }
    }
    return 1
}

proc bypass_buffer {buffer} {
    set in_net  [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm X] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $in_net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
}

# Chains are shared between macros, so the buffers are chosen first and
# bypassed once.
set block [ord::get_db_block]
set chosen {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $sram_master} {
        continue
    }
    set count 0
    set net [[$macro findITerm A_CLK] getNet]
    while {$count < $macro_lead_buffers} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set buffer [$driver getInst]
        if {[string match delaybuf_* [$buffer getName]] && [only_macro_loads $net]} {
            if {[lsearch -exact $chosen $buffer] < 0} {
                lappend chosen $buffer
            }
            incr count
        }
        set net [[$buffer findITerm A] getNet]
    }
}
foreach buffer $chosen {
    bypass_buffer $buffer
}
set bypassed [llength $chosen]
puts "SRAM clock lead: $bypassed delay buffers bypassed"

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == A_CLK"] {
    report_checks -to [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == A_ADDR[0]"] \
        -path_delay min -format full_clock_expanded -digits 3
}
report_clock_skew
