# -----------------------------------------------------------------------------
# sram_hold.tcl  Hold report on the SRAM write pins (R9)
# -----------------------------------------------------------------------------
# Run from the repository root. HOLD_ODB names the routed database, HOLD_SPEF
# its parasitics and HOLD_CORNER the corner (slow or fast); one corner is
# loaded per session. The report lists the worst hold slack on the data, bit
# mask and address pins of port A of each SRAM, and the worst endpoints. It
# is a report for the design review's R9, not a verdict: sign-off judges
# hold. It fails only when it cannot read what it reports.

set corner slow
if {[info exists ::env(HOLD_CORNER)]} {
    set corner $::env(HOLD_CORNER)
}
source scripts/one_corner.tcl
load_one_corner $corner $::env(HOLD_ODB) $::env(HOLD_SPEF)

set rows {}
set untimed {}
foreach macro [get_cells -hierarchical *u_macro] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set name [get_full_name $pin]
        if {![string match */A_DIN* $name] && ![string match */A_BM* $name] && ![string match */A_ADDR* $name]} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack eq "INF"} {
            lappend untimed $name
            continue
        }
        lappend rows [list $slack $name]
    }
}
if {[llength $rows] == 0} {
    puts "sram_hold.tcl: no write pin has a hold slack"
    exit 1
}
set rows [lsort -real -index 0 $rows]
puts "Hold on the SRAM write pins at the $corner corner: [llength $rows] pins timed"
if {[llength $untimed] > 0} {
    puts "Not timed (no path reaches them, such as tied pins): [llength $untimed]"
    foreach name $untimed {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set from [expr {$driver eq "" ? "no driver" : [get_property [get_cells -of_objects $driver] ref_name]}]
        puts "  $name ($from)"
    }
}
foreach group {A_DIN A_BM A_ADDR} {
    set worst ""
    foreach row $rows {
        if {[string match */${group}* [lindex $row 1]]} {
            set worst $row
            break
        }
    }
    puts [format "  worst %-7s %7.3f ns  %s" $group [lindex $worst 0] [lindex $worst 1]]
}
puts "Worst three endpoints:"
foreach row [lrange $rows 0 2] {
    report_checks -to [get_pins [lindex $row 1]] -path_delay min -format end -digits 3
}
