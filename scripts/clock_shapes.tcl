# -----------------------------------------------------------------------------
# clock_shapes.tcl  Shapes of the clock tree, in microns
# -----------------------------------------------------------------------------

read_db $::env(SHAPES_ODB)
set block [ord::get_db_block]
source scripts/wire_shapes.tcl

# Clock nets are those that reach a clock pin of a register, gate or macro
set clock_nets [dict create]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK A_CLK B_CLK}} {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set clock_nets [$net getName] $net
            }
        }
    }
}

# Tree cells, then the clock nets at their pins (a gate's enables left out)
set tree_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf* $name] || [string match delaybuf* $name] || [string match clkload* $name]
        || [string match eco_clkbuf* $name] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        dict set tree_cells $name $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $pin ni {GATE SCE}} {
                dict set clock_nets [$net getName] $net
            }
        }
    }
}

set out [open $::env(SHAPES_OUT) w]
set wired 0
dict for {name net} $clock_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr wired
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "rect"} {
            lassign $shape kind layer x0 y0 x1 y1
            puts $out [format "wire %s %.3f %.3f %.3f %.3f" [$layer getName] \
                [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
        }
    }
}
dict for {name inst} $tree_cells {
    set box [$inst getBBox]
    puts $out [format "cell %s %.3f %.3f %.3f %.3f" $name \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $out
if {$wired == 0 || [dict size $tree_cells] == 0} {
    error "clock_shapes.tcl: no routed clock net or no tree cell found"
}
puts "clock_shapes.tcl: [dict size $clock_nets] clock nets, $wired routed, [dict size $tree_cells] tree cells"
