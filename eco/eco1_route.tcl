# -----------------------------------------------------------------------------
# eco1_route.tcl  ECO 1: changed nets routed round held wiring
# -----------------------------------------------------------------------------

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def [file join $::env(ECO_WORK) eco1_held.def]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Only the changed nets are left as signal nets to route
set names [open [file join $::env(ECO_WORK) eco1_nets.txt]]
set changed [split [string trim [read $names]] "\n"]
close $names
set free {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend free [$net getName]
    }
}
if {[lsort $free] ne [lsort $changed]} {
    error "eco1_route.tcl: nets to route are [lsort $free], not the changed nets"
}

set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source flow/fastroute.tcl
global_route -verbose

# A diode would be a new cell, so long runs are broken by layer jumpers only
repair_antennas sg13g2_antennanp -jumper_only -ratio_margin 10

set drc_report [file join $::env(ECO_WORK) route_drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1

set violations 0
if {[file exists $drc_report]} {
    set drc [open $drc_report]
    set violations [llength [regexp -all -inline {violation type} [read $drc]]]
    close $drc
}
puts "ECO1: $violations routing violations after detailed routing"
if {$violations > 0} {
    error "eco1_route.tcl: detailed routing left $violations violations"
}
if {[check_antennas]} {
    error "eco1_route.tcl: antenna violations after routing"
}
write_db [file join $::env(ECO_WORK) eco1_routed.odb]
