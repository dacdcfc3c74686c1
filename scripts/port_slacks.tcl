# -----------------------------------------------------------------------------
# port_slacks.tcl  Worst port slack of each interface at one corner and mode
# -----------------------------------------------------------------------------
# Run from the repository root with PORT_CORNER (slow or fast), PORT_MODE
# (func or shift), PORT_ODB and PORT_SPEF (or 'none' for placement
# estimates, to try the script on a placed database). The block is loaded as the
# project's own reports load it (one corner a session, the mode's SDC with
# its port budgets, derates and uncertainty, propagated clocks), and the
# worst setup and hold slack of the paths from or to each group of ports is
# printed. scan_en and scan_mode are held by case analysis in both modes and
# are not listed. This is a report for the SVE Engine Integration Notes, section 5
# (Port budgets), not a check: sign-off judges the same paths.

foreach name {PORT_CORNER PORT_MODE PORT_ODB PORT_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "port_slacks.tcl: $name is not set"
        exit 1
    }
}
set spef $::env(PORT_SPEF)
if {$spef eq "none"} {
    set spef ""
}
foreach name {PORT_ODB PORT_SPEF} {
    if {$::env($name) ne "none" && ![file exists $::env($name)]} {
        puts "port_slacks.tcl: $name does not name a file"
        exit 1
    }
}
set corner $::env(PORT_CORNER)
set mode   $::env(PORT_MODE)

source scripts/one_corner.tcl
load_one_corner $corner $::env(PORT_ODB) $spef $mode

# Each group: name, direction, port patterns
set groups {
    {spec_valid,spec_sop,spec_data in  {spec_valid spec_sop spec_data*}}
    {spec_ready                    out {spec_ready}}
    {rec_ready                     in  {rec_ready}}
    {rec_valid,rec_data            out {rec_valid rec_data*}}
    {apb_inputs                    in  {apb_*}}
    {apb_prdata,pready,pslverr     out {apb_prdata* apb_pready apb_pslverr}}
    {scan_in                       in  {scan_in*}}
    {scan_out                      out {scan_out*}}
}

proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} {
        return [list - - -]
    }
    set path [lindex $paths 0]
    set points [get_property $path points]
    return [list [format %.3f [get_property $path slack]] \
        [get_full_name [get_property [lindex $points 0] pin]] \
        [get_full_name [get_property [lindex $points end] pin]]]
}

puts "port slacks, $mode mode, $corner corner (ns)"
puts [format "%-32s %4s %8s %8s  %s" group dir setup hold "worst setup path"]
foreach group $groups {
    lassign $group name dir patterns
    if {$dir eq "in"} {
        set ports [get_ports -quiet $patterns -filter "direction == input"]
        set where -from
    } else {
        set ports [get_ports -quiet $patterns -filter "direction == output"]
        set where -to
    }
    if {![llength $ports]} {
        puts "port_slacks.tcl: no port matches $patterns"
        exit 1
    }
    lassign [worst -path_delay max $where $ports] setup from to
    lassign [worst -path_delay min $where $ports] hold
    puts [format "%-32s %4s %8s %8s  %s -> %s" $name $dir $setup $hold $from $to]
}
