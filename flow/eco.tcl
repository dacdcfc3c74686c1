# -----------------------------------------------------------------------------
# eco.tcl  Last timing and load repairs on the routed block
# -----------------------------------------------------------------------------
# Run from the repository root with ECO_IN (routed and filled database),
# ECO_OUT (the repaired database), ECO_WORK (a scratch folder) and NUM_CORES.
# With ECO_SPEF_DIR set, the parasitics are read from the CORNER.spef files
# there (such as sign-off's); otherwise the block is extracted here with the
# kit's RC rules, and the wire capacitance is scaled for each corner as
# sign-off scales it (slow x1.12, fast x0.88).

set setup_margin 0.10
set hold_margin  0.10
# The last setup repair keeps more in hand than the others, because the block
# is routed again in full after it. On a release 2.3 trial the re-route took
# 0.18 ns from the port path of spec_data[14] (+0.122 ns before it, -0.057 ns
# after, both on the block's own extraction), and a global route of the
# routed placement read that path at +0.171 ns, so a repair on global-route
# parasitics would not have seen it.
set route_setup_margin 0.30

# -----------------------------------------------------------------------------
# Views, constraints and parasitics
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
set_thread_count $::env(NUM_CORES)

source flow/repair_tools.tcl
source flow/antenna_diodes.tcl
read_mode constraints/sve_func.sdc
set set_rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $set_rc
apply_corner_rc $set_rc

file mkdir $::env(ECO_WORK)

# The extraction written once, and a copy for each corner with its wire
# capacitance unit scaled
proc corner_spefs {name} {
    set nominal [file join $::env(ECO_WORK) $name.spef]
    write_spef $nominal
    set source [open $nominal]
    set text [read $source]
    close $source
    set files {}
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set path [file join $::env(ECO_WORK) ${name}_$corner.spef]
        set out [open $path w]
        puts -nonewline $out [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $out
        lappend files $corner $path
    }
    return $files
}

if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    set spef(slow) [file join $::env(ECO_SPEF_DIR) slow_1p08V_125C.spef]
    set spef(fast) [file join $::env(ECO_SPEF_DIR) fast_1p32V_m40C.spef]
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    array set spef [corner_spefs before]
}
read_spef -corner slow $spef(slow)
read_spef -corner fast $spef(fast)

proc eco_report {title} {
    puts "ECO $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_capacitance -max_slew -violators
}
eco_report "before the repairs"

# -----------------------------------------------------------------------------
# Repairs
# -----------------------------------------------------------------------------
# Same layers and adjustments as the flow's own routing
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source flow/fastroute.tcl

# Fill is taken out so that new buffers find room, and put back at the end.
remove_fillers

# Loads first. Hold buffers in front of an SRAM input can break its 0.6 ns
# slew limit, so loads are repaired once more at the end. The block is routed
# again after the repairs, and new routes came out longer: without a margin,
# a record register drove 0.32 pF against its 0.30 pF limit after the ECO of
# run 12, and with the flow's 15% one went from 0.25 to 0.31 pF in run 15, on
# a wire round u_surf. Load repair keeps 25% in hand.
set cap_margin 25
repair_design -cap_margin $cap_margin

# Clock sinks hung on a trunk: the tree builder left a few registers on an
# upper tree net, hundreds of microns from its buffer, where the clock slew
# broke sign-off's 150 ps at the typical corner (183 ps on two record
# registers of the rebalanced RTL's routed block). Each such net gets one
# clock buffer at the centre of those sinks. The slow corner reads about 1.25
# times the typical slew, so 0.15 ns here leaves some room.
set clock_slew_limit 0.15
set far_sinks [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_slew_limit} {
        dict lappend far_sinks [get_full_name [get_nets -of_objects $pin]] $pin
    }
}
set clock_fix 0
dict for {net pins} $far_sinks {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set loc [[[sta::sta_to_db_pin $pin] getInst] getLocation]
        set x [expr {$x + [ord::dbu_to_microns [lindex $loc 0]]}]
        set y [expr {$y + [ord::dbu_to_microns [lindex $loc 1]]}]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
        -location [list [expr {$x / $count}] [expr {$y / $count}]] \
        -buffer_name eco_clkbuf_$clock_fix -net_name eco_clknet_$clock_fix
    puts "ECO: clock buffer eco_clkbuf_$clock_fix on $net for $count sinks"
    incr clock_fix
}

# SRAM clock lead, measured on the routed block. A pin is changed only
# when it lies outside 0.5 to 0.9 ns, and the hold repair below then mends
# the write pins.
source flow/sram_lead.tcl
check_sram_lead "ECO" 0.5 0.9

# Stage balance (R7): the worst setup slacks of the arithmetic stages must lie
# within 1.2 ns of each other. The margin also covers the new routes of the
# repaired cells, which took 0.35 ns from the lagging stage in run 11.
balance_stages 0.6 -setup_margin $setup_margin -repair_tns 100

# Then hold, and setup once more for any path that the hold buffers slowed
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_shift_hold constraints/sve_func.sdc constraints/sve_shift.sdc -hold_margin $hold_margin

# The new routes also raise slews: an SRAM address wire came out at 0.63 ns
# against the macro's 0.60 ns after the full route of a release 2.1 trial, so
# this last repair keeps 20% of slew in hand as well.
repair_design -cap_margin $cap_margin -slew_margin 20

detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Routing and fill
# -----------------------------------------------------------------------------
# The repaired placement is routed again in full. An incremental route of
# only the changed nets failed here in two ways: the router refused, as
# non-orthogonal (DRT-1010), wires that it had written itself at SRAM pins
# and block pins on nets that the ECO did not touch (79 nets in two rounds),
# and once those were cleared, 4,765 pins of moved and resized cells lay
# outside their old guides and the nets stayed open (DRT-0206). Global
# routing takes under a minute, and detailed routing about as long as the
# flow's own.
set wires 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires
    }
}
puts "ECO: $wires signal wires taken out, the block is routed again"

global_route -congestion_iterations 30 -verbose

# Loads once more on the new global routes. The repairs above judge the nets
# that they make or change without wire load (EST-0027), and a buf_1 that load
# repair put in front of three u_look0 data pins drove 427 um of wire at
# 0.93 ns slew, against the macro's 0.60 ns, on the routed block of a release
# 2.1 build. The global routes give every net its wire.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin $cap_margin -slew_margin 20
# The repairs can split a net between an antenna diode and its pin, and give
# an SRAM output new loads: diodes are brought back and added before the
# route (antenna_diodes.tcl)
sve_antenna_diodes
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_iterations 30 -verbose
set_propagated_clock [all_clocks]

set route_args [list -output_drc [file join $::env(ECO_WORK) route_drc.rpt] -verbose 1]
detailed_route {*}$route_args
# Antenna repair as in the flow's own routing stage
for {set round 1} {$round <= 5} {incr round} {
    if {![check_antennas]} {
        break
    }
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas
if {![design_is_routed]} {
    error "eco.tcl: the block has unrouted nets"
}
set violations 0
if {[file exists [file join $::env(ECO_WORK) route_drc.rpt]]} {
    set report [open [file join $::env(ECO_WORK) route_drc.rpt]]
    set violations [llength [regexp -all -inline {violation type} [read $report]]]
    close $report
}
puts "ECO: $violations routing violations after detailed routing"

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)

# -----------------------------------------------------------------------------
# Result, extracted again the same way
# -----------------------------------------------------------------------------
if {!([info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne "")} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    array set spef [corner_spefs after]
    read_spef -corner slow $spef(slow)
    read_spef -corner fast $spef(fast)
    eco_report "after the repairs, extracted"
    stage_table "after the repairs, extracted"
} else {
    estimate_parasitics -global_routing
    eco_report "after the repairs, estimated from global routing"
}
