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

# SRAM clock lead (R9): the five SRAMs are to be clocked about 0.7 ns ahead of
# the registers, at both clock pins. The clock hook bypasses six delay
# buffers on each macro's A_CLK branch, which left the looks' A_CLK 0.50 to
# 0.58 ns ahead at the slow corner, u_surf, at the east end of the tree, only
# 0.35 ns, and u_look3's B_CLK, on a branch of its own below the shared
# chain, 0.13 ns behind its A_CLK (0.448 ns in run 15). Here more of the
# delay buffers that drive nothing but macros are bypassed, each worth its own
# delay at the slow corner as the timer gives it (0.1 to 0.21 ns), for each of the clock pins A_CLK and B_CLK, the
# least leading pin first, until the pin leads by 0.65 ns or its branch has
# no such buffer left. A buffer that serves several pins counts for each of
# them, and none is taken that would move a pin that it serves past 0.85 ns,
# so that the 0.9 ns end of the window keeps some room. The hold repair below
# then mends the write pins.
set lead_target    0.65
set lead_ceiling   0.85
set arrivals {}
foreach pin [all_registers -clock clk_core -rise_clock clk_core -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set register_mean [expr {[tcl::mathfunc::double [expr [join $arrivals +]]] / [llength $arrivals]}]

# Each clock pin's lead and its branch. The walk goes up the tree from the pin
# through every buffer to the clock root, and keeps the delay buffers whose
# output net serves nothing but macros and delay buffers: the tree builder
# may put a clock buffer of the macro branch between them and the pin, and
# the hook has bypassed some of them already.
set pin_lead [dict create]
set pin_chain [dict create]
foreach macro [get_cells -hierarchical *u_macro] {
    foreach pin [get_pins -of_objects $macro -filter "name == A_CLK || name == B_CLK"] {
        set name [get_full_name $pin]
        dict set pin_lead $name [expr {$register_mean - [get_property $pin arrival_max_rise]}]
        set chain {}
        set net [[sta::sta_to_db_pin $pin] getNet]
        for {set depth 0} {$depth < 200} {incr depth} {
            set driver [net_driver $net]
            if {$driver eq ""} {
                break
            }
            set buffer [$driver getInst]
            set input [$buffer findITerm A]
            if {$input eq "NULL" || [$buffer findITerm X] eq "NULL"} {
                break
            }
            if {[string match delaybuf_* [$buffer getName]] && [only_macro_loads $net]} {
                lappend chain $buffer
            }
            set net [$input getNet]
            if {$net eq "NULL"} {
                break
            }
        }
        dict set pin_chain $name $chain
    }
}
if {[dict size $pin_lead] != 10} {
    error "eco.tcl: [dict size $pin_lead] SRAM clock pins found, 10 expected"
}

# Each bypass gains the buffer's own delay, read from the timer
proc buffer_delay {buffer} {
    set name [$buffer getName]
    expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}
}

set lead_chosen {}
set gained [dict create]
dict for {name lead} $pin_lead {
    dict set gained $name 0.0
}
foreach name [lsort -command {apply {{a b} {
    upvar 1 pin_lead pin_lead
    expr {[dict get $pin_lead $a] < [dict get $pin_lead $b] ? -1 : 1}
}}} [dict keys $pin_lead]] {
    set deficit [expr {$lead_target - [dict get $pin_lead $name]}]
    foreach buffer [dict get $pin_chain $name] {
        if {[dict get $gained $name] >= $deficit} {
            break
        }
        if {[lsearch -exact $lead_chosen $buffer] >= 0} {
            continue
        }
        # The pins that this buffer serves, and whether each keeps below the
        # ceiling
        set served {}
        set room 1
        set delay [buffer_delay $buffer]
        dict for {other chain} $pin_chain {
            if {[lsearch -exact $chain $buffer] >= 0} {
                lappend served $other
                set after [expr {[dict get $pin_lead $other] + [dict get $gained $other] + $delay}]
                if {$after > $lead_ceiling} {
                    set room 0
                }
            }
        }
        if {!$room} {
            break
        }
        lappend lead_chosen $buffer
        foreach other $served {
            dict set gained $other [expr {[dict get $gained $other] + $delay}]
        }
    }
}
dict for {name lead} $pin_lead {
    puts [format "ECO: %s leads by %.3f ns, %d delay buffers on its branch, %.3f ns bypassed, about %.3f ns expected" \
        $name $lead [llength [dict get $pin_chain $name]] [dict get $gained $name] \
        [expr {$lead + [dict get $gained $name]}]]
}
foreach buffer $lead_chosen {
    bypass_buffer $buffer
}
puts "ECO: [llength $lead_chosen] macro delay buffers bypassed"

# Stage balance (R7): the worst setup slacks of the arithmetic stages must lie
# within 1.2 ns of each other. The margin also covers the new routes of the
# repaired cells, which took 0.35 ns from the lagging stage in run 11.
balance_stages 0.6 -setup_margin $setup_margin -repair_tns 100

# Then hold, and setup once more for any path that the hold buffers slowed
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_shift_hold constraints/sve_func.sdc constraints/sve_shift.sdc -hold_margin $hold_margin
repair_design -cap_margin $cap_margin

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
