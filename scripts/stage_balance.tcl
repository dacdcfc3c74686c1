# -----------------------------------------------------------------------------
# stage_balance.tcl  Worst setup slack of each arithmetic stage
# -----------------------------------------------------------------------------
# Run from the repository root: STAGE_ODB names the database, STAGE_SPEF its
# parasitics if it is routed (else placement estimates are used).

set spread_limit 1.2

define_corners slow
foreach lib [concat \
    [glob $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
    [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]] {
    read_liberty -corner slow $lib
}
read_db $::env(STAGE_ODB)

set ::env(SCAN_PINS_FREE) 0
source constraints/sve_func.sdc

if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    read_spef $::env(STAGE_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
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
