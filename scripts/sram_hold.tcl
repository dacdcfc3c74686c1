# -----------------------------------------------------------------------------
# sram_hold.tcl  SRAM write-pin hold, read setup and clock lead (R9)
# -----------------------------------------------------------------------------

proc cannot_read {text} {
    puts "SRAM HOLD FAIL: $text"
    exit 1
}

set corner slow
if {[info exists ::env(HOLD_CORNER)]} {
    set corner $::env(HOLD_CORNER)
}
foreach name {HOLD_ODB HOLD_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        cannot_read "$name does not name a file"
    }
}
source scripts/one_corner.tcl
if {[catch {load_one_corner $corner $::env(HOLD_ODB) $::env(HOLD_SPEF)} message]} {
    cannot_read "cannot load the $corner corner: $message"
}

# -----------------------------------------------------------------------------
# Register clock arrival
# -----------------------------------------------------------------------------
# The lead is taken as in the clock report, from the mean late arrival at the
# clk_core register clock pins.
set total 0.0
set registers 0
foreach pin [all_registers -clock clk_core -rise_clock clk_core -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
        set total [expr {$total + $arrival}]
        incr registers
    }
}
if {$registers == 0} {
    cannot_read "no clk_core register clock pin has an arrival"
}
set register_mean [expr {$total / $registers}]

set macros [get_cells -quiet -hierarchical *u_macro]
if {[llength $macros] != 5} {
    cannot_read "expected five SRAM macros, found [llength $macros]"
}

# -----------------------------------------------------------------------------
# Each macro
# -----------------------------------------------------------------------------
# Port pins are timed unless a tie cell drives them. The DLY and BIST pins
# are tied in the wrapper and never timed, so they are left out by name.
puts "SRAM macros at the $corner corner, mean register clock arrival [format %.3f $register_mean] ns"
puts [format "%-16s %7s %7s %6s %5s %9s %9s %11s" macro "A lead" "B lead" timed tied hold setup "read setup"]
set negative {}
set worst_hold ""
set worst_read ""
set timed_total 0
foreach macro $macros {
    set macro_name [get_full_name $macro]

    foreach port {A B} {
        set arrival [get_property [get_pins $macro_name/${port}_CLK] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
            cannot_read "$macro_name/${port}_CLK has no clock arrival"
        }
        set lead($port) [expr {$register_mean - $arrival}]
    }

    set timed 0
    set tied 0
    set hold ""
    set setup ""
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set pin_name [get_full_name $pin]
        if {![regexp {/[AB]_(MEN|WEN|REN|ADDR|DIN|BM)} $pin_name]} {
            continue
        }
        set hold_slack [get_property $pin slack_min]
        set setup_slack [get_property $pin slack_max]
        if {![string is double -strict $hold_slack] || abs($hold_slack) > 1e9} {
            set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
            if {$driver ne "" && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
                incr tied
                continue
            }
            cannot_read "$pin_name is driven but has no hold slack"
        }
        incr timed
        if {$hold eq "" || $hold_slack < $hold} {
            set hold $hold_slack
        }
        if {$setup eq "" || $setup_slack < $setup} {
            set setup $setup_slack
        }
        if {$worst_hold eq "" || $hold_slack < [lindex $worst_hold 0]} {
            set worst_hold [list $hold_slack $pin_name]
        }
        if {$hold_slack < 0} {
            lappend negative [list $hold_slack $pin_name]
        }
    }
    if {$timed == 0} {
        cannot_read "$macro_name has no timed write pin"
    }
    incr timed_total $timed

    set read_paths [find_timing_paths -through [get_pins -of_objects $macro -filter "direction == output"] \
        -to [all_registers -data_pins] -path_delay max -group_path_count 1]
    if {[llength $read_paths] == 0} {
        cannot_read "$macro_name has no read path to a register"
    }
    set read [get_property [lindex $read_paths 0] slack]
    if {$worst_read eq "" || $read < [lindex $worst_read 0]} {
        set worst_read [list $read $macro [get_property [lindex $read_paths 0] endpoint]]
    }

    puts [format "%-16s %7.3f %7.3f %6d %5d %9.3f %9.3f %11.3f" \
        $macro_name $lead(A) $lead(B) $timed $tied $hold $setup $read]
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
puts "Worst write-pin hold path:"
report_checks -to [get_pins [lindex $worst_hold 1]] -path_delay min -digits 3
puts "Worst read path:"
report_checks -through [get_pins -of_objects [lindex $worst_read 1] -filter "direction == output"] \
    -to [lindex $worst_read 2] -path_delay max -digits 3

if {[llength $negative] > 0} {
    foreach row [lrange [lsort -real -index 0 $negative] 0 9] {
        puts [format "  hold %7.3f ns  %s" {*}$row]
    }
    puts "SRAM HOLD FAIL: [llength $negative] write pins with negative hold at the $corner corner"
    exit 1
}
puts [format "SRAM HOLD PASS: %d write pins timed at the %s corner, worst hold %.3f ns on %s" \
    $timed_total $corner {*}$worst_hold]
