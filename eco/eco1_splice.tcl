# -----------------------------------------------------------------------------
# eco1_splice.tcl  ECO 1: new wires copied into the edited block
# -----------------------------------------------------------------------------

read_db [file join $::env(ECO_WORK) eco1_edited.odb]
set block [ord::get_db_block]
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db [file join $::env(ECO_WORK) eco1_routed.odb]
set routed [[$routed_db getChip] getBlock]

source eco/wire_shapes.tcl

proc shape_names {wire} {
    set names {}
    foreach shape [wire_shapes $wire] {
        lappend names [list [[lindex $shape 1] getName] {*}[lrange $shape 2 end]]
    }
    return [lsort $names]
}

# The copy is checked shape by shape, by layer and via name, since the
# two databases number their vias apart
set names [open [file join $::env(ECO_WORK) eco1_nets.txt]]
set changed [split [string trim [read $names]] "\n"]
close $names
foreach name $changed {
    set net [$block findNet $name]
    set source [$routed findNet $name]
    if {$net eq "NULL" || $source eq "NULL" || [$source getWire] eq "NULL"} {
        error "eco1_splice.tcl: $name is not routed in the routing session"
    }
    if {[$net getWire] ne "NULL"} {
        error "eco1_splice.tcl: $name still has its old wire"
    }
    set wire [odb::dbWire_create $net]
    $wire append [$source getWire]
    if {[shape_names $wire] ne [shape_names [$source getWire]]} {
        error "eco1_splice.tcl: the copy of $name differs from its routed wire"
    }
}
puts "ECO1: wires of [llength $changed] nets copied"

if {![design_is_routed]} {
    error "eco1_splice.tcl: the block has unrouted nets"
}

# A diode would be a new cell, so an antenna miss stops the change
if {[check_antennas]} {
    error "eco1_splice.tcl: antenna violations after routing"
}

write_db $::env(ECO_OUT)
