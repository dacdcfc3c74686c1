# -----------------------------------------------------------------------------
# clock_tree.tcl  Clock trunk, region taps and gate clones
# -----------------------------------------------------------------------------

# ORFS sources this hook inside a procedure, so the values that the
# procedures below share are declared global.
global block db columns rows trunk_cell tap_cell trunk_spacing tap_fanout scan_fanout \
    keep_out_gap keep_outs core_left core_bottom core_right core_top region_width region_height \
    scan_nets tap_loads trunk_nets tap_nets leaf_roots leaf_levels gate_cluster leaf_clusters

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

set columns        4
set rows           4
set trunk_cell     sg13g2_buf_16
set tap_cell       sg13g2_buf_8
set trunk_spacing  600.0
set tap_fanout     8
set scan_fanout    8
set keep_out_gap   3.0

# A gate drives one buffer beside it, which drives at most 8 buffers, each of
# at most 8 leaf buffers, so a net below a gate holds at most 64 clusters.
# Free-clock clusters keep one load free for a spare flop.
set leaf_levels    3
set gate_cluster   8
set free_cluster   7
set leaf_clusters  [expr {8 ** ($leaf_levels - 1)}]

# buf_1 driving one leaf buffer comes closest to slgcp_1 at the same load
# (0.16 against 0.19 ns at the slow corner).
set branch_cell    sg13g2_buf_1

set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set region_width  [expr {($core_right - $core_left) / $columns}]
set region_height [expr {($core_top - $core_bottom) / $rows}]

# -----------------------------------------------------------------------------
# Places and connections
# -----------------------------------------------------------------------------
set keep_outs {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# A point inside a keep-out moves to its nearest edge, just outside
proc free_spot {x y gap} {
    foreach box $::keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
            continue
        }
        set moves [list \
            [list [expr {$x - $x0}] [expr {$x0 - $gap}] $y] \
            [list [expr {$x1 - $x}] [expr {$x1 + $gap}] $y] \
            [list [expr {$y - $y0}] $x [expr {$y0 - $gap}]] \
            [list [expr {$y1 - $y}] $x [expr {$y1 + $gap}]]]
        foreach move [lsort -real -index 0 $moves] {
            lassign $move distance to_x to_y
            if {$to_x > $::core_left && $to_x < $::core_right && $to_y > $::core_bottom && $to_y < $::core_top} {
                return [list $to_x $to_y]
            }
        }
    }
    return [list $x $y]
}

proc place_at {inst x y} {
    lassign [free_spot $x $y $::keep_out_gap] x y
    set master [$inst getMaster]
    $inst setLocation \
        [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
        [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# A net may not share its name with an instance in the netlist, so the
# output net of clkNAME is clknet_NAME
proc output_net_name {name} {
    return clknet_[string range $name 3 end]
}

proc new_buffer {name cell x y input_net} {
    set inst [odb::dbInst_create $::block [$::db findMaster $cell] $name]
    place_at $inst $x $y
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $::block [output_net_name $name]]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

proc iterm_xy {iterm} {
    set box [$iterm getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc region_of {x y} {
    set column [expr {min($::columns - 1, max(0, int(($x - $::core_left) / $::region_width)))}]
    set row    [expr {min($::rows - 1, max(0, int(($y - $::core_bottom) / $::region_height)))}]
    expr {$row * $::columns + $column}
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [iterm_xy $iterm] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Items are {x y pin}. The box is cut across its longer side, and the two
# halves get cluster counts that differ by one at most, with items in the
# same proportion, so that no cluster exceeds its size.
proc bisect {items count} {
    if {$count <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set low [expr {$count / 2}]
    set split [expr {int(round(double([llength $items]) * $low / $count))}]
    concat [bisect [lrange $items 0 [expr {$split - 1}]] $low] \
        [bisect [lrange $items $split end] [expr {$count - $low}]]
}

# Sink groups small enough for the fixed leaf depth
proc split_sinks {sinks cluster} {
    set parts [expr {int(ceil(double([llength $sinks]) / ($cluster * $::leaf_clusters)))}]
    set items [lmap iterm $sinks {list {*}[iterm_xy $iterm] $iterm}]
    lmap group [bisect $items $parts] {lmap item $group {lindex $item 2}}
}

# A region with fewer sinks than one leaf cluster joins the nearest region
# of the same net that has more. Such a net would run its fixed depth through
# lightly loaded buffers and arrive about 0.3 ns before the rest.
proc merge_small {sinks_of} {
    set large [dict filter $sinks_of script {region sinks} {expr {[llength $sinks] >= $::gate_cluster}}]
    if {[dict size $large] == 0} {
        return $sinks_of
    }
    dict for {region sinks} $sinks_of {
        if {[dict exists $large $region]} {
            continue
        }
        lassign [centroid $sinks] x y
        set nearest ""
        set best 1e12
        dict for {other other_sinks} $large {
            lassign [centroid $other_sinks] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$distance < $best} {
                set nearest $other
                set best $distance
            }
        }
        dict set large $nearest [concat [dict get $large $nearest] $sinks]
    }
    return $large
}

proc is_clock_gate {inst} {
    expr {[$inst findITerm GCLK] ne "NULL"}
}

# -----------------------------------------------------------------------------
# Sinks of clk_core
# -----------------------------------------------------------------------------
set port_net [[$block findBTerm clk_core] getNet]
set gates {}
set macro_pins {}
set free_sinks {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
        lappend gates $inst
    } elseif {[[$inst getMaster] isBlock]} {
        lappend macro_pins $iterm
    } else {
        lappend free_sinks $iterm
    }
}
puts [format "Clock tree: clk_core drives %d gates, %d macro clock pins and %d free sinks" \
    [llength $gates] [llength $macro_pins] [llength $free_sinks]]
if {[llength $gates] == 0 || [llength $macro_pins] == 0 || [llength $free_sinks] == 0} {
    error "clock_tree.tcl: clk_core sinks not found"
}
foreach iterm [$port_net getITerms] {
    $iterm disconnect
}

# Loads of each region tap, as {kind pin} pairs
set tap_loads [dict create]

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------
# The clock pins of each macro hang on the tap of their region, one level
# above the gates, so the SRAM leads the registers by the gate level and the
# three leaf levels. With a buf_8 of their own at the gate level the pins led
# by 0.58 to 0.69 ns here but by only 0.45 to 0.51 ns after routing, below
# the window.
foreach iterm $macro_pins {
    dict lappend tap_loads [region_of {*}[iterm_xy $iterm]] [list macro $iterm]
}

# -----------------------------------------------------------------------------
# Branch buffers of the free registers
# -----------------------------------------------------------------------------
set free_of [dict create]
foreach iterm $free_sinks {
    dict lappend free_of [region_of {*}[iterm_xy $iterm]] $iterm
}
set free_of [merge_small $free_of]
set leaf_roots {}
dict for {region region_sinks} $free_of {
    set part 0
    foreach sinks [split_sinks $region_sinks $free_cluster] {
        set name clkfree_r$region
        if {$part > 0} {
            append name _$part
        }
        set inst [odb::dbInst_create $block [$db findMaster $branch_cell] $name]
        place_at $inst {*}[centroid $sinks]
        set net [odb::dbNet_create $block [output_net_name $name]]
        $net setSigType CLOCK
        [$inst findITerm X] connect $net
        foreach iterm $sinks {
            $iterm connect $net
        }
        dict lappend tap_loads $region [list branch [$inst findITerm A]]
        lappend leaf_roots [list [$net getName] $free_cluster]
        incr part
    }
}

# -----------------------------------------------------------------------------
# Gate clones
# -----------------------------------------------------------------------------
# SCE of a clone takes a net of the scan_en tree with a free load, nearest
# the clone, because the gate's own net already drives the fanout limit.
set scan_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend scan_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend pending $out
            }
        }
    }
}

proc scan_net_near {x y fallback} {
    set best $fallback
    set best_distance 1e12
    foreach net $::scan_nets {
        set loads [expr {[llength [$net getITerms]] - ([$net getBTerms] eq "" ? 1 : 0)}]
        if {$loads >= $::scan_fanout} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [iterm_xy $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

set clones 0
foreach gate $gates {
    set gate_name [$gate getName]
    set gated_net [[$gate findITerm GCLK] getNet]
    set enable_net [[$gate findITerm GATE] getNet]
    set scan_net [[$gate findITerm SCE] getNet]
    set sinks_of [dict create]
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend sinks_of [region_of {*}[iterm_xy $iterm]] $iterm
        }
    }
    set sinks_of [merge_small $sinks_of]

    # The gate itself serves the region where it stands, or else the one
    # with most of its sinks
    lassign [$gate getLocation] gate_x gate_y
    set own [region_of [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]]
    if {![dict exists $sinks_of $own]} {
        set own [lindex [lsort -integer -decreasing -stride 2 -index 1 \
            [concat {*}[lmap {region sinks} $sinks_of {list $region [llength $sinks]}]]] 0]
    }

    # A region with more sinks than the leaf depth holds gets two or more
    # clones on its tap
    set groups {}
    dict for {region region_sinks} $sinks_of {
        set part 0
        foreach sinks [split_sinks $region_sinks $gate_cluster] {
            lappend groups $region $part $sinks
            incr part
        }
    }
    foreach {region part sinks} $groups {
        set suffix _r$region
        if {$part > 0} {
            append suffix _$part
        }
        if {$region == $own && $part == 0} {
            set inst $gate
            set net $gated_net
        } else {
            set inst [odb::dbInst_create $block [$gate getMaster] $gate_name$suffix]
            set net [odb::dbNet_create $block [$gated_net getName]$suffix]
            $net setSigType CLOCK
            [$inst findITerm GATE] connect $enable_net
            [$inst findITerm GCLK] connect $net
            foreach iterm $sinks {
                $iterm disconnect
                $iterm connect $net
            }
            incr clones
        }
        place_at $inst {*}[centroid $sinks]
        if {$inst ne $gate} {
            lassign [centroid $sinks] x y
            [$inst findITerm SCE] connect [scan_net_near $x $y $scan_net]
        }
        dict lappend tap_loads $region [list gate [$inst findITerm CLK]]
        lappend leaf_roots [list [$net getName] $::gate_cluster]
        puts [format "Clock tree: %s serves %d sinks of %s in region %d" \
            [$inst getName] [llength $sinks] [$gated_net getName] $region]
    }
}
puts "Clock tree: $clones gate clones"

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------
# Root beside the pin, then a feed to the core centre that climbs to half
# height, turns and climbs again, so that it clears the south macro row.
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set centre_x [expr {($core_left + $core_right) / 2}]
set centre_y [expr {($core_bottom + $core_top) / 2}]
set turn_y [expr {($core_bottom + $centre_y) / 2}]

set net [new_buffer clktrunk_root $trunk_cell $pin_x [expr {$core_bottom + 5.0}] $port_net]
set path [list $pin_x $core_bottom $pin_x $turn_y $centre_x $turn_y $centre_x $centre_y]
set feed_length 0.0
set segments {}
for {set i 0} {$i < [llength $path] - 2} {incr i 2} {
    lassign [lrange $path $i [expr {$i + 3}]] x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend segments [list $x0 $y0 $x1 $y1 $feed_length $length]
    set feed_length [expr {$feed_length + $length}]
}
set feeds [expr {int(ceil($feed_length / $trunk_spacing)) - 1}]
for {set k 1} {$k <= $feeds} {incr k} {
    set at [expr {$k * $feed_length / ($feeds + 1)}]
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1 start length
        if {$at >= $start && $at <= $start + $length} {
            set f [expr {($at - $start) / $length}]
            set net [new_buffer clktrunk_feed_$k $trunk_cell \
                [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}] $net]
            break
        }
    }
}
puts [format "Clock tree: feed of %.0f um from the pin to the core centre, %d repeaters" $feed_length $feeds]

# H-tree: each node splits its box in two along the side with more regions
# left, and a buffer at each node drives both halves. A branch longer than
# the trunk spacing gets a repeater at its middle, on both sides alike.
# Nodes with no loaded region below them are left out.
proc loaded {x0 y0 x1 y1} {
    dict for {region loads} $::tap_loads {
        set column [expr {$region % $::columns}]
        set row [expr {$region / $::columns}]
        set rx [expr {$::core_left + ($column + 0.5) * $::region_width}]
        set ry [expr {$::core_bottom + ($row + 0.5) * $::region_height}]
        if {$rx > $x0 && $rx < $x1 && $ry > $y0 && $ry < $y1} {
            return 1
        }
    }
    return 0
}

set trunk_nets {}
proc tree_node {name x0 y0 x1 y1 spans_x spans_y input_net} {
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$spans_x == 1 && $spans_y == 1} {
        tap_buffers [region_of $x $y] $x $y $input_net
        return
    }
    set net [new_buffer $name $::trunk_cell $x $y $input_net]
    lappend ::trunk_nets $net
    if {$spans_x >= $spans_y} {
        set xm [expr {($x0 + $x1) / 2}]
        set halves [list [list $x0 $y0 $xm $y1] [list $xm $y0 $x1 $y1]]
        set spans [list [expr {$spans_x / 2}] $spans_y]
    } else {
        set ym [expr {($y0 + $y1) / 2}]
        set halves [list [list $x0 $y0 $x1 $ym] [list $x0 $ym $x1 $y1]]
        set spans [list $spans_x [expr {$spans_y / 2}]]
    }
    set side 0
    foreach half $halves {
        lassign $half hx0 hy0 hx1 hy1
        if {[loaded $hx0 $hy0 $hx1 $hy1]} {
            set child_net $net
            set cx [expr {($hx0 + $hx1) / 2}]
            set cy [expr {($hy0 + $hy1) / 2}]
            if {abs($cx - $x) + abs($cy - $y) > $::trunk_spacing} {
                set child_net [new_buffer ${name}_${side}_mid $::trunk_cell \
                    [expr {($x + $cx) / 2}] [expr {($y + $cy) / 2}] $net]
                lappend ::trunk_nets $child_net
            }
            tree_node ${name}_$side $hx0 $hy0 $hx1 $hy1 {*}$spans $child_net
        }
        incr side
    }
}

# Taps: the last trunk node drives the taps of its two regions, one for each
# eight loads, placed at the centre of those loads. Regions with few and with
# many gates so stand at the same depth, and a region may have up to four taps.
proc tap_buffers {region x y input_net} {
    set loads [dict get $::tap_loads $region]
    set count [expr {int(ceil(double([llength $loads]) / $::tap_fanout))}]
    if {$count > $::tap_fanout / 2} {
        error "clock_tree.tcl: region $region has [llength $loads] tap loads, more than four taps hold"
    }
    set items [lmap load $loads {list {*}[iterm_xy [lindex $load 1]] [lindex $load 1]}]
    set k 0
    foreach group [bisect $items $count] {
        set pins [lmap item $group {lindex $item 2}]
        set net [new_buffer clktap_r${region}_$k $::tap_cell {*}[centroid $pins] $input_net]
        lappend ::tap_nets $net
        foreach pin $pins {
            $pin connect $net
        }
        incr k
    }
}

set tap_nets {}
tree_node clktrunk_h $core_left $core_bottom $core_right $core_top $columns $rows $net
lappend trunk_nets [$block findNet [output_net_name clktrunk_root]]
for {set k 1} {$k <= $feeds} {incr k} {
    lappend trunk_nets [$block findNet [output_net_name clktrunk_feed_$k]]
}
puts [format "Clock tree: %d trunk nets, %d tap nets over %d x %d regions of %.0f x %.0f um" \
    [llength $trunk_nets] [llength $tap_nets] $columns $rows $region_width $region_height]

# -----------------------------------------------------------------------------
# Routing rule of the trunk
# -----------------------------------------------------------------------------
create_ndr -name clock_trunk \
    -width   {Metal4 0.40 Metal5 0.40} \
    -spacing {Metal4 0.42 Metal5 0.42}
foreach net [concat $trunk_nets $tap_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# -----------------------------------------------------------------------------
# Enables of the clones
# -----------------------------------------------------------------------------
# The enable nets gained one load per clone, beyond the fanout limit where a
# gate has many regions, so load repair runs once before the leaves.
estimate_parasitics -placement
repair_design

# -----------------------------------------------------------------------------
# Leaves
# -----------------------------------------------------------------------------
lappend leaf_roots [list pclk $gate_cluster]
source [file join [file dirname [info script]] clock_leaves.tcl]

# The flow still calls the tree builder. Each port net now drives a single
# buffer, which the builder skips (CTS-0041), so the call adds nothing.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets {clk_core pclk}]]
