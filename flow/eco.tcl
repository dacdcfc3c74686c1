# -----------------------------------------------------------------------------
# eco.tcl  Last timing and load repairs on the routed block
# -----------------------------------------------------------------------------
# Run from the repository root with ECO_IN (routed database), ECO_OUT, and
# ECO_SPEF_DIR holding sign-off's extracted CORNER.spef files.

# -----------------------------------------------------------------------------
# Views and constraints
# -----------------------------------------------------------------------------
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [glob $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_1p*V_*C.lib \
        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_${corner}_*.lib] {
        if {![string match *1p35V* $lib] && ![string match *1p65V* $lib]} {
            read_liberty -corner $corner $lib
        }
    }
}
read_db $::env(ECO_IN)

set ::env(SCAN_PINS_FREE) 0
set ::clock_tree_built 1
source constraints/sve_func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

read_spef -corner slow [file join $::env(ECO_SPEF_DIR) slow_1p08V_125C.spef]
read_spef -corner fast [file join $::env(ECO_SPEF_DIR) fast_1p32V_m40C.spef]

puts "before the ECO"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_capacitance -violators

# -----------------------------------------------------------------------------
# Repairs
# -----------------------------------------------------------------------------
# Each net's pins and their places, to find the nets whose wires must go
proc net_signature {net} {
    set signature {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend signature "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient]"
    }
    return [lsort $signature]
}

set pins_before [dict create]
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set pins_before [$net getName] [net_signature $net]
}

# Same layers and adjustments as the flow's own routing
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source flow/fastroute.tcl

# Fill is taken out so that new buffers find room, and put back at the end.
remove_fillers
global_route -start_incremental

repair_design
repair_timing -hold -hold_margin 0.1 -allow_setup_violations
repair_timing -setup -setup_margin 0.05 -repair_tns 100

detailed_placement
check_placement -verbose

set changed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_signature $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
puts "ECO: $changed nets to route again"
global_route -end_incremental

# -----------------------------------------------------------------------------
# Routing and fill
# -----------------------------------------------------------------------------
set_thread_count $::env(NUM_CORES)
detailed_route -droute_end_iter 30 -verbose 0
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

write_db $::env(ECO_OUT)

puts "after the ECO, before extraction"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
