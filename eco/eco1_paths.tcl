# -----------------------------------------------------------------------------
# eco1_paths.tcl  Slack of the paths that ECO 1 changed
# -----------------------------------------------------------------------------
# Run from the repository root with PATHS_CORNER (slow or fast), PATHS_ODB and
# PATHS_SPEF. A report for the run record, not a check: sign-off judges the
# same paths.

foreach name {PATHS_CORNER PATHS_ODB PATHS_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "eco1_paths.tcl: $name is not set"
        exit 1
    }
}
foreach name {PATHS_ODB PATHS_SPEF} {
    if {![file exists $::env($name)]} {
        puts "eco1_paths.tcl: $name does not name a file"
        exit 1
    }
}
set corner $::env(PATHS_CORNER)

source scripts/one_corner.tcl
load_one_corner $corner $::env(PATHS_ODB) $::env(PATHS_SPEF)
set block [ord::get_db_block]

proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} {
        return [list - -]
    }
    set path [lindex $paths 0]
    set points [get_property $path points]
    return [list [format %.3f [get_property $path slack]] \
        [get_full_name [get_property [lindex $points 0] pin]]]
}

puts "ECO 1 paths, $corner corner (slack in ns)"
puts [format "%-8s %-10s %8s %8s  %s" counter leg setup hold "setup startpoint"]
set missing 0
foreach counter {chips records framing} {
    set net [$block findNet eco1_${counter}_next_n]
    if {$net eq "NULL"} {
        set net [$block findNet eco1_${counter}_next]
    }
    if {$net eq "NULL"} {
        puts "eco1_paths.tcl: no net eco1_${counter}_next"
        incr missing
        continue
    }
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {[string match sg13g2_mux2_* [[$gate getMaster] getName]]} {
        set legs {clear S event A1 old_next A0}
    } else {
        set legs {clear A1 event A2 old_next B1}
    }
    set gate [$gate getName]
    foreach {leg pin} $legs {
        lassign [worst -through [get_pins $gate/$pin] -path_delay max] setup start
        lassign [worst -through [get_pins $gate/$pin] -path_delay min] hold
        puts [format "%-8s %-10s %8s %8s  %s" $counter $leg $setup $hold $start]
    }
}
if {$missing} {
    exit 1
}
