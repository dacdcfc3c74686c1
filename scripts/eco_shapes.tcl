# -----------------------------------------------------------------------------
# eco_shapes.tcl  Shapes of the ECO's nets and cells, in microns
# -----------------------------------------------------------------------------

read_db $::env(SHAPES_ODB)
set block [ord::get_db_block]
source eco/wire_shapes.tcl

set names [open $::env(SHAPES_NETS)]
set nets [split [string trim [read $names]] "\n"]
close $names

set out [open $::env(SHAPES_OUT) w]
set insts [dict create]
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "eco_shapes.tcl: net $name has no wire"
    }
    foreach shape [wire_shapes [$net getWire]] {
        if {[lindex $shape 0] eq "rect"} {
            lassign $shape kind layer x0 y0 x1 y1
            puts $out [format "wire %s %.3f %.3f %.3f %.3f" [$layer getName] \
                [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match spare_* $name] && ([string match spare_* [$inst getName]] || [string match *_count* [$inst getName]])} {
            dict set insts [$inst getName] $inst
        }
    }
}
dict for {name inst} $insts {
    set box [$inst getBBox]
    puts $out [format "cell %s %.3f %.3f %.3f %.3f" $name \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $out
