# -----------------------------------------------------------------------------
# check_views_timing.tcl  Port timing of the final block by mode and corner
# -----------------------------------------------------------------------------
# Run from the repository root with CHECK_MODE (func or shift), CHECK_CORNER
# (slow or fast), CHECK_ODB, CHECK_SPEF, CHECK_OCV (1 to time the derated
# margins as well, else 0) and CHECK_OUT (the CSV to write).
#
# The ports are timed under scripts/check_views_ports.sdc, as
# write_timing_model sees them: no driving cell, no derate and no uncertainty.
# Both clocks get one period, so a margin is that period less the slack (setup
# and clock to output) or the negative hold slack. The early clock to output
# is timed next, under the sign-off early derate, and is the hold slack itself
# since the output delay is 0. With CHECK_OCV the clock to output, setup and
# hold margins are timed last under both sign-off derates. The insertion of
# each clock is the earliest and the latest arrival at its register clock
# pins, the SRAMs included, read without derate and with CHECK_OCV again under
# both derates.

source scripts/views_corner.tcl

set check_mode   $::env(CHECK_MODE)
set corner       $::env(CHECK_CORNER)
set check_ocv    $::env(CHECK_OCV)
set check_period 100.0
set check_load   0.010
if {$check_ocv ni {0 1}} {
    error "check_views_timing.tcl: CHECK_OCV is $check_ocv, expected 0 or 1"
}

load_views_corner $corner $::env(CHECK_ODB) $::env(CHECK_SPEF) [list source scripts/check_views_ports.sdc]

set rows {}

proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

proc add_row {kind port clock edge value} {
    if {$value eq ""} {
        lappend ::rows [join [list $kind $port $clock $edge ""] ,]
    } else {
        lappend ::rows [join [list $kind $port $clock $edge [format %.5f $value]] ,]
    }
}

proc clock_to_output_rows {kind} {
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach clock {clk_core pclk} {
            foreach edge {rise fall} {
                set slack [worst_slack -path_delay max -from [get_clocks $clock] -${edge}_to $port]
                add_row $kind $name $clock $edge [expr {$slack eq "" ? "" : $::check_period - $slack}]
            }
        }
    }
}

proc constraint_rows {setup_kind hold_kind} {
    foreach port $::check_inputs {
        set name [get_full_name $port]
        foreach clock {clk_core pclk} {
            foreach edge {rise fall} {
                set setup [worst_slack -path_delay max -${edge}_from $port -to [get_clocks $clock]]
                set hold  [worst_slack -path_delay min -${edge}_from $port -to [get_clocks $clock]]
                add_row $setup_kind $name $clock $edge [expr {$setup eq "" ? "" : $::check_period - $setup}]
                add_row $hold_kind  $name $clock $edge [expr {$hold eq "" ? "" : -$hold}]
            }
        }
    }
}

# A pin that no clock reaches reads as empty or infinite
proc reached {arrival} {
    return [expr {[string is double -strict $arrival] && abs($arrival) < 1e9}]
}

# The falling edge of each clock is at half the period
proc insertion_rows {suffix} {
    foreach clock {clk_core pclk} {
        set pins [all_registers -clock $clock -clock_pins]
        foreach edge {rise fall} {
            set offset [expr {$edge eq "fall" ? $::check_period / 2 : 0.0}]
            set early ""
            set late ""
            foreach pin $pins {
                set min [get_property $pin arrival_min_$edge]
                set max [get_property $pin arrival_max_$edge]
                if {[reached $min] && ($early eq "" || $min < $early)} {
                    set early $min
                }
                if {[reached $max] && ($late eq "" || $max > $late)} {
                    set late $max
                }
            }
            add_row insertion_min$suffix $clock $clock $edge [expr {$early eq "" ? "" : $early - $offset}]
            add_row insertion_max$suffix $clock $clock $edge [expr {$late eq "" ? "" : $late - $offset}]
        }
    }
}

# -----------------------------------------------------------------------------
# Clock to output
# -----------------------------------------------------------------------------
clock_to_output_rows clock_to_output

# -----------------------------------------------------------------------------
# Setup and hold at the inputs
# -----------------------------------------------------------------------------
constraint_rows setup hold

# -----------------------------------------------------------------------------
# Clock insertion
# -----------------------------------------------------------------------------
insertion_rows ""

# -----------------------------------------------------------------------------
# Early clock to output
# -----------------------------------------------------------------------------
set early_derate 0.95
set_timing_derate -early $early_derate -cell_delay
set_timing_derate -early $early_derate -net_delay

foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach clock {clk_core pclk} {
        foreach edge {rise fall} {
            set slack [worst_slack -path_delay min -from [get_clocks $clock] -${edge}_to $port]
            add_row clock_to_output_early $name $clock $edge $slack
        }
    }
}

# -----------------------------------------------------------------------------
# Derated margins
# -----------------------------------------------------------------------------
if {$check_ocv} {
    set late_derate 1.05
    set_timing_derate -late $late_derate -cell_delay
    set_timing_derate -late $late_derate -net_delay
    clock_to_output_rows clock_to_output_derated
    constraint_rows setup_derated hold_derated
    insertion_rows _derated
}

set out [open $::env(CHECK_OUT) w]
puts $out "# mode $check_mode, corner $corner, output load $check_load pF"
puts $out "kind,port,clock,edge,margin_ns"
puts $out [join $rows \n]
close $out
puts "check_views_timing.tcl: [llength $rows] port margins in $check_mode at $corner"
