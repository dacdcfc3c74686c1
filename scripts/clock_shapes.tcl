# -----------------------------------------------------------------------------
# clock_shapes.tcl  Shapes of the clock tree by kind, in microns
# -----------------------------------------------------------------------------
# Each line is "cell KIND NAME x0 y0 x1 y1" or "wire KIND LAYER x0 y0 x1 y1".
# A wire takes the kind of the tree cell that drives it, the port nets count
# as trunk, and a gate's enable and test pins are left out.

read_db $::env(SHAPES_ODB)
set block [ord::get_db_block]
source scripts/wire_shapes.tcl
source scripts/clock_tree_cells.tcl

set out [open $::env(SHAPES_OUT) w]
set cell_count 0
set wired 0
foreach clock {clk_core pclk} {
    set cells [clock_tree_cells $block $clock]
    set nets [dict create [[[$block findBTerm $clock] getNet] getName] trunk]
    dict for {name cell} $cells {
        set kind [lindex $cell 1]
        set inst [$block findInst $name]
        set box [$inst getBBox]
        puts $out [format "cell %s %s %.3f %.3f %.3f %.3f" $kind $name \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        incr cell_count
        foreach net [clock_tree_outputs $inst] {
            dict set nets [$net getName] $kind
        }
    }

    dict for {name kind} $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} {
            continue
        }
        incr wired
        foreach shape [wire_shapes $wire] {
            if {[lindex $shape 0] eq "rect"} {
                lassign $shape type layer x0 y0 x1 y1
                puts $out [format "wire %s %s %.3f %.3f %.3f %.3f" $kind [$layer getName] \
                    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
                    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
            }
        }
    }
}
close $out
if {$wired == 0 || $cell_count == 0} {
    error "clock_shapes.tcl: no routed clock net or no tree cell found"
}
puts "clock_shapes.tcl: $cell_count tree cells, $wired routed clock nets"
