# -----------------------------------------------------------------------------
# clock_leaves.tcl  Fixed-depth leaf buffers and clock tree sizes
# -----------------------------------------------------------------------------

global leaf_roots leaf_levels pin_caps buffer_limits wire_cap

# -----------------------------------------------------------------------------
# Buffer sizes
# -----------------------------------------------------------------------------
# Each buffer is the smallest whose output slew at the typical corner stays
# within 100 ps, two thirds of the sign-off clock-pin limit of 150 ps. From the
# kit's typical Liberty at 0.1 ns input slew, 100 ps is reached at the loads
# below (pF). The slow corner's slew at those loads is at most 0.16 ns, far
# inside the Liberty limit of 2.5 ns at every corner.
set buffer_limits {
    sg13g2_buf_1   0.022
    sg13g2_buf_2   0.044
    sg13g2_buf_4   0.085
    sg13g2_buf_8   0.176
    sg13g2_buf_16  0.349
}
# Clock wire capacitance of the platform (0.145 fF/um) plus the extraction
# spread between corners
set wire_cap 0.00018
set pin_caps [dict create]

proc pin_cap {iterm} {
    set master [[$iterm getInst] getMaster]
    set key "[$master getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $::pin_caps $key]} {
        set caps [lmap port [get_lib_pins -quiet */$key] {get_property $port capacitance}]
        if {[llength $caps] == 0} {
            error "clock_leaves.tcl: no Liberty capacitance for $key"
        }
        dict set ::pin_caps $key [tcl::mathfunc::max {*}$caps]
    }
    dict get $::pin_caps $key
}

# Steiner length from the half perimeter, after the usual factors for small nets
proc net_load {net} {
    set cap 0.0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [iterm_xy $iterm] x y
        lappend xs $x
        lappend ys $y
        if {[$iterm isInputSignal]} {
            set cap [expr {$cap + [pin_cap $iterm]}]
        }
    }
    set pins [llength $xs]
    set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length [expr {$half_perimeter * (1.0 + 0.07 * max(0, $pins - 3))}]
    expr {$cap + $length * $::wire_cap}
}

proc size_buffer {inst {smallest sg13g2_buf_1}} {
    set load [net_load [[$inst findITerm X] getNet]]
    set limits [lrange $::buffer_limits [lsearch $::buffer_limits $smallest] end]
    foreach {cell limit} $limits {
        if {$load <= $limit} {
            $inst swapMaster [$::db findMaster $cell]
            return $cell
        }
    }
    error [format "clock_leaves.tcl: %s drives %.0f fF, beyond the largest buffer" [$inst getName] [expr {$load * 1000}]]
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------
proc buffer_level {items size prefix} {
    set count [expr {int(ceil(double([llength $items]) / $size))}]
    set buffers {}
    set k 0
    foreach cluster [bisect $items $count] {
        set x 0.0
        set y 0.0
        foreach item $cluster {
            set x [expr {$x + [lindex $item 0]}]
            set y [expr {$y + [lindex $item 1]}]
        }
        set x [expr {$x / [llength $cluster]}]
        set y [expr {$y / [llength $cluster]}]
        set inst [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_2] ${prefix}_$k]
        place_at $inst $x $y
        set net [odb::dbNet_create $::block [output_net_name ${prefix}_$k]]
        $net setSigType CLOCK
        [$inst findITerm X] connect $net
        foreach item $cluster {
            [lindex $item 2] connect $net
        }
        size_buffer $inst
        set input [$inst findITerm A]
        lappend buffers [list {*}[iterm_xy $input] $input]
        incr k
    }
    return $buffers
}

# -----------------------------------------------------------------------------
# Leaves
# -----------------------------------------------------------------------------
# Below every gate, branch cell and the pclk port, one buffer stands beside
# the driver and the levels under it are built from clusters, so every
# register sees leaf_levels buffers. A small net keeps the full depth through
# buffers of fanout 1, which drive real loads. The buffer beside the driver
# is buf_8 at least, so that gates and branch cells see the same load.
set leaf_buffers 0
foreach root $leaf_roots {
    lassign $root net_name size
    set net [$block findNet $net_name]
    set items {}
    set driver_xy ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_xy [iterm_xy $iterm]
        } else {
            lappend items [list {*}[iterm_xy $iterm] $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set driver_xy [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    if {$driver_xy eq "" || [llength $items] == 0} {
        error "clock_leaves.tcl: $net_name has no driver or no sinks"
    }
    foreach item $items {
        [lindex $item 2] disconnect
    }
    regsub {^clknet_} $net_name clk base_name
    set prefix clkleaf_[string map {. _ / _ [ _ ] _} $base_name]

    for {set level $leaf_levels} {$level > 1} {incr level -1} {
        set items [buffer_level $items $size ${prefix}_$level]
        incr leaf_buffers [llength $items]
        set size 8
    }
    if {[llength $items] > 8} {
        error "clock_leaves.tcl: $net_name needs [llength $items] buffers at its top level"
    }

    set inst [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] ${prefix}_1]
    place_at $inst {*}$driver_xy
    set out_net [odb::dbNet_create $block [output_net_name ${prefix}_1]]
    $out_net setSigType CLOCK
    [$inst findITerm X] connect $out_net
    foreach item $items {
        [lindex $item 2] connect $out_net
    }
    [$inst findITerm A] connect $net
    size_buffer $inst sg13g2_buf_8
    incr leaf_buffers
}
puts "Clock leaves: $leaf_buffers buffers below [llength $leaf_roots] nets, $leaf_levels levels"

# -----------------------------------------------------------------------------
# Tap sizes
# -----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[string match clktap_* [$inst getName]]} {
        size_buffer $inst
    }
}

# -----------------------------------------------------------------------------
# Fanout and sizes by kind
# -----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds clock nets too, so the build stops on
# any tree cell beyond it.
set cells [dict create]
set pending [list [[$block findBTerm clk_core] getNet] [[$block findBTerm pclk] getNet]]
set worst 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    set worst [expr {max($worst, $loads)}]
    if {$loads > 8} {
        error "clock_leaves.tcl: [$net getName] drives $loads loads, over the fanout limit of 8"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            dict incr cells "[lindex [split [$inst getName] _] 0] $master"
            lappend pending [[$inst findITerm X] getNet]
        } elseif {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            dict incr cells "gate $master"
            lappend pending [[$inst findITerm GCLK] getNet]
        }
    }
}
dict for {kind count} $cells {
    puts [format "Clock tree: %-28s %5d" $kind $count]
}
puts "Clock tree: largest fanout $worst"
