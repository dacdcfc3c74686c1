# -----------------------------------------------------------------------------
# stage_balance.tcl  Worst setup slack of each arithmetic stage
# -----------------------------------------------------------------------------
# Run from the repository root: STAGE_ODB names the database, STAGE_SPEF its
# slow-corner parasitics if it is routed.

set spread_limit 1.2

# Clocks are propagated through the built tree, and the routed block is read
# with the slow corner's parasitics, as sign-off times it. Without STAGE_SPEF
# the placed block is judged on placement estimates with ideal clocks.
source scripts/one_corner.tcl
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    load_one_corner slow $::env(STAGE_ODB) $::env(STAGE_SPEF)
} else {
    load_one_corner slow $::env(STAGE_ODB) ""
    unset_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Stage groups
# -----------------------------------------------------------------------------
source scripts/stage_groups.tcl
set groups $::stage_groups
if {[info exists ::env(STAGE_GROUPS)]} {
    set groups $::env(STAGE_GROUPS)
}

set registers [all_registers -cells]

# -----------------------------------------------------------------------------
# Worst slack per group
# -----------------------------------------------------------------------------
set failed 0
set worst_of {}
puts [format "%-14s %9s %12s  %s" stage registers "slack (ns)" "worst endpoint"]
foreach {stage patterns} $groups {
    set count 0
    set worst ""
    set worst_pin ""
    foreach cell $registers {
        set name [get_full_name $cell]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name] && ![string match *_valid* $name]} {
                set match 1
            }
        }
        if {!$match} {
            continue
        }
        incr count
        set pin [get_pins -quiet -of_objects $cell -filter "name == D"]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    if {$worst eq ""} {
        puts [format "%-14s %9d %12s  %s" $stage $count - "no timed register"]
        set failed 1
        continue
    }
    puts [format "%-14s %9d %12.3f  %s" $stage $count $worst $worst_pin]
    lappend worst_of $worst
}

# -----------------------------------------------------------------------------
# Spread
# -----------------------------------------------------------------------------
if {[llength $worst_of] > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$worst_of] - [tcl::mathfunc::min {*}$worst_of]}]
    puts [format "spread %.3f ns, limit %.1f ns" $spread $spread_limit]
    if {$spread > $spread_limit} {
        set failed 1
    }
}
if {$failed} {
    puts "STAGE BALANCE FAIL"
    exit 1
}
puts "STAGE BALANCE PASS"
