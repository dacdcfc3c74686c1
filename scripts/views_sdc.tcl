# -----------------------------------------------------------------------------
# views_sdc.tcl  Standalone SDC view of one mode at one corner
# -----------------------------------------------------------------------------
# Run from the repository root with SDC_MODE (func or shift), SDC_CORNER (slow
# or fast), SDC_ODB, SDC_SPEF, SDC_OUT and SIGNOFF_SDC_TCL.

source scripts/views_corner.tcl

set mode   $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set mode_sdc      constraints/sve_$mode.sdc
set interface_sdc constraints/sve_interface.sdc

set ::clock_tree_built 1
load_views_corner $corner $::env(SDC_ODB) $::env(SDC_SPEF) [list source $mode_sdc]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Reference arrivals
# -----------------------------------------------------------------------------
# at_mean_arrival picked one register clock pin per clock. Its late and early
# arrivals at this corner become the latencies of the virtual clocks.
set latency_lines {}
set summary {}
foreach {clock prefix period} {clk_core clk_core $core_period pclk pclk $apb_period} {
    set keys [array names ::clock_arrival::chosen "$clock,*"]
    if {[llength $keys] != 1} {
        error "views_sdc.tcl: $clock has [llength $keys] reference pins, expected one"
    }
    set pin_name [lindex [split [lindex $keys 0] ,] 1]
    set pin [get_pins $pin_name]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || $late <= 0 || $early <= 0} {
        error "views_sdc.tcl: $pin_name has no clock arrival ($late, $early)"
    }
    lappend latency_lines \
        "" \
        "# $clock at $pin_name" \
        "create_clock -name ${prefix}_launch  -period $period" \
        "create_clock -name ${prefix}_capture -period $period" \
        [format "set_clock_latency -max %.3f \[get_clocks ${prefix}_launch\]" $late] \
        [format "set_clock_latency -min %.3f \[get_clocks ${prefix}_launch\]" $early] \
        [format "set_clock_latency -max %.3f \[get_clocks ${prefix}_capture\]" $early] \
        [format "set_clock_latency -min %.3f \[get_clocks ${prefix}_capture\]" $late]
    lappend summary [format "%s %.3f/%.3f ns" $clock $late $early]
}

# -----------------------------------------------------------------------------
# File text
# -----------------------------------------------------------------------------
proc read_lines {path} {
    set in [open $path]
    set lines [split [string trimright [read $in] \n] \n]
    close $in
    return $lines
}

# Drop the ruled banner and the comment block under it
proc body_of {lines} {
    set start 3
    while {$start < [llength $lines] && [string match "#*" [lindex $lines $start]]} {
        incr start
    }
    return [lrange $lines $start end]
}

proc replace_once {lines pattern replacement what} {
    set found [lsearch -all -regexp $lines $pattern]
    if {[llength $found] != 1} {
        error "views_sdc.tcl: expected one $what, found [llength $found]"
    }
    set at [lindex $found 0]
    return [lreplace $lines $at $at {*}$replacement]
}

set interface [body_of [read_lines $interface_sdc]]
set helper [lsearch -regexp $interface {^if \{\[info commands at_mean_arrival\]}]
if {$helper < 0 || [lindex $interface [expr {$helper + 2}]] ne "\}"} {
    error "views_sdc.tcl: the helper block of $interface_sdc has moved"
}
set interface [lreplace $interface $helper [expr {$helper + 2}]]

# Inputs launch from the _launch clocks and outputs are captured by the
# _capture clocks. The new names keep the width of the lines they replace.
foreach {variable capture prefix} {core_outside core_capture clk_core apb_outside apb_capture pclk} {
    set interface [replace_once $interface "^set $variable \\\[at_mean_arrival " \
        [list "set $variable {-clock ${prefix}_launch}" "set $capture {-clock ${prefix}_capture}"] \
        "at_mean_arrival for $variable"]
    set outputs [lsearch -all -regexp $interface "^set_output_delay \\{\\*\\}\\\$$variable "]
    if {![llength $outputs]} {
        error "views_sdc.tcl: no output delay counts from $variable"
    }
    foreach at $outputs {
        lset interface $at [string map [list "\$$variable " "\$$capture "] [lindex $interface $at]]
    }
}

set virtual_block [concat \
    [list "" \
        "# Virtual clocks at the mean register arrival" \
        "# Each port budget counts from the clock arrival, at this corner, of the" \
        "# register nearest the mean of its clock. A setup check captures with the" \
        "# -min latency and a hold check with the -max one, so the _capture clocks" \
        "# carry the late arrival as -min."] \
    $latency_lines \
    [list "" "set_propagated_clock \[get_clocks {clk_core pclk}\]"]]

set body [body_of [read_lines $mode_sdc]]
set last_clock [lindex [lsearch -all -regexp $body {^create_clock }] end]
if {$last_clock eq ""} {
    error "views_sdc.tcl: $mode_sdc creates no clock"
}
set body [linsert $body [expr {$last_clock + 1}] {*}$virtual_block]
set body [replace_once $body "^source $interface_sdc\$" $interface "source of $interface_sdc"]

# One blank line at most between groups
set text [regsub -all {\n{3,}} [string trim [join $body \n]] "\n\n"]

set out [open $::env(SDC_OUT) w]
puts $out "# -----------------------------------------------------------------------------"
puts $out "# [file tail $::env(SDC_OUT)]  Mode $mode at the $corner corner, standalone"
puts $out "# -----------------------------------------------------------------------------"
puts $out "# Generated by scripts/views_sdc.tcl from $mode_sdc and"
puts $out "# $interface_sdc. The clock arrival inside the block differs by"
puts $out "# corner, and the port budgets count from it, so every mode has one file per"
puts $out "# corner."
puts $out ""
puts $out $text
close $out
puts "views_sdc.tcl: $mode $corner written, [join $summary {, }]"
