# -----------------------------------------------------------------------------
# partial_nets.tcl  Nets that the extraction leaves in pieces
# -----------------------------------------------------------------------------

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(PARTIAL_ODB)

# The same extraction as sign-off's, on this session's copy only, since the
# extraction reorders the wires that it reads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef [file rootname $::env(PARTIAL_OUT)].spef
write_spef $spef
read_spef $spef

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

set nets {}
set partial 0
foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set partial 1
    } elseif {[regexp {^Found } $line]} {
        set partial 0
    } elseif {$partial && [regexp {^ (\S+)$} $line -> driver]} {
        lappend nets [get_full_name [get_nets -of_objects [get_pins $driver]]]
    }
}
if {![info exists count]} {
    error "partial_nets.tcl: no count of partially annotated drivers in the report"
}
if {$count != [llength $nets]} {
    error "partial_nets.tcl: $count partially annotated drivers reported, [llength $nets] read"
}
set out [open $::env(PARTIAL_OUT) w]
puts $out [join $nets "\n"]
close $out
puts "partial nets: [llength $nets] [join $nets { }]"
