# -----------------------------------------------------------------------------
# spare_reach.tcl  Clock slots within reach of the spare flops
# -----------------------------------------------------------------------------

read_db $::env(REACH_ODB)
set block [ord::get_db_block]

# Leaf buffers of the project's tree that clock registers
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkleaf_* [$inst getName]]} {
        continue
    }
    set loads 0
    set registers 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
            incr registers [[[$iterm getInst] getMaster] isSequential]
        }
    }
    if {$registers == 0} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend leaves [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $loads \
        [string match clkleaf_clkfree_* [$inst getName]]]
}
if {[llength $leaves] == 0} {
    error "spare_reach.tcl: no clkleaf_* buffer drives a register"
}
set full [llength [lsearch -all -index 2 -exact $leaves 8]]
set free_room 0
foreach leaf $leaves {
    if {[lindex $leaf 3] && [lindex $leaf 2] < 8} {
        incr free_room
    }
}
puts [format "leaf nets %d, %d at 8 loads, %d free-clock leaves with room" [llength $leaves] $full $free_room]

# Manhattan distance from each spare flop to the nearest leaf with room
set reach {}
foreach inst [$block getInsts] {
    if {![string match spare_g*_flop_0 [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set any 1e9
    set free 1e9
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y loads on_free
        if {$loads >= 8} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        set any [expr {min($any, $distance)}]
        if {$on_free} {
            set free [expr {min($free, $distance)}]
        }
    }
    lappend reach [list $any $free]
}
if {[llength $reach] == 0} {
    error "spare_reach.tcl: no spare flop found"
}

foreach column {1 0} domain {free any} {
    set distances [lsort -real [lmap item $reach {lindex $item $column}]]
    set count [llength $distances]
    set near [llength [lmap d $distances {if {$d <= 100.0} {set d} else continue}]]
    puts [format "%s domain: %d groups, median %.0f um, largest %.0f um, %d within 100 um" \
        $domain $count [lindex $distances [expr {$count / 2}]] [lindex $distances end] $near]
}
