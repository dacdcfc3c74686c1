# -----------------------------------------------------------------------------
# repair_tools.tcl  Clock and repair procedures shared by the hooks
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Wire RC by corner
# -----------------------------------------------------------------------------
# Sign-off reads the slow corner with 12% more wire capacitance than the
# extraction gives and the fast corner with 12% less. The platform's estimates
# are set again for each corner with the same scaling, so that repair sees
# the long, weakly driven nets as sign-off will.
proc apply_corner_rc {set_rc} {
    set source [open $set_rc]
    set lines [split [read $source] "\n"]
    close $source
    foreach {corner scale} {slow 1.12 fast 0.88} {
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
                continue
            }
            if {[regexp -- {-capacitance\s+(\S+)} $arguments -> value]} {
                regsub -- {-capacitance\s+\S+} $arguments "-capacitance [expr {$value * $scale}]" arguments
            }
            $command {*}$arguments -corner $corner
        }
    }
    puts "Wire capacitance set per corner: slow x1.12, fast x0.88"
}

# -----------------------------------------------------------------------------
# Clock tree edits
# -----------------------------------------------------------------------------
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A net of the macro branch: it drives only macros and the tree builder's
# delay buffers
proc only_macro_loads {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && ![string match delaybuf_* [$inst getName]]} {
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

# -----------------------------------------------------------------------------
# Stage balance (R7)
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. scripts stage_groups.tcl]

proc stage_worst {cells} {
    set worst ""
    foreach cell $cells {
        set pin [get_pins -quiet -of_objects $cell -filter "name == D"]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc stage_table {title} {
    puts "Stage slacks, $title"
    set worst_of {}
    foreach {stage patterns} $::stage_groups {
        set worst [stage_worst [stage_group_registers $patterns]]
        puts [format "  %-14s %8.3f" $stage $worst]
        dict set worst_of $stage $worst
    }
    set values [dict values $worst_of]
    puts [format "  spread %.3f ns" [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    return $worst_of
}

# The stages that lag the best by more than the 1.2 ns rule less the margin
# get that much extra setup uncertainty at their clock pins for one setup
# repair, which speeds them up until their true slack reaches the target.
# The margin covers what routing and sign-off's slow-corner parasitics take
# from the stages that lag, which are the long-wired ones.
proc balance_stages {margin args} {
    set limit 1.2
    set worst_of [stage_table "before balancing"]
    set target [expr {[tcl::mathfunc::max {*}[dict values $worst_of]] - $limit + $margin}]
    set clock_pins {}
    foreach {stage patterns} $::stage_groups {
        if {[dict get $worst_of $stage] < $target} {
            foreach cell [stage_group_registers $patterns] {
                lappend clock_pins {*}[get_pins -quiet -of_objects $cell -filter "name == CLK"]
            }
            puts [format "Stage %s lags, target %.3f ns" $stage $target]
        }
    }
    if {[llength $clock_pins] == 0} {
        return
    }
    set_clock_uncertainty -setup [expr {0.25 + $target}] $clock_pins
    repair_timing -setup {*}$args
    unset_clock_uncertainty -setup $clock_pins
    stage_table "after balancing"
}

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
# Sign-off times the shift mode on its own. Its paths are repaired for hold
# under the shift SDC, read over the functional one, which is read back after.
# Both SDCs set the same constraints and exceptions, so the later read
# replaces every value. On the routed block of run 11 the shift mode read so
# gave sign-off's own worst shift-mode hold at the fast corner (0.062 ns), and
# the functional mode read back gave its first figures again.
proc read_mode {sdc} {
    set ::clock_tree_built 1
    uplevel #0 [list source $sdc]
    set_propagated_clock [all_clocks]
}

proc repair_shift_hold {func_sdc shift_sdc args} {
    read_mode $shift_sdc
    puts "Shift mode before hold repair"
    report_worst_slack -min -digits 3
    repair_timing -hold {*}$args
    report_worst_slack -min -digits 3
    read_mode $func_sdc
}
