# -----------------------------------------------------------------------------
# spares.tcl  Spare cell groups for metal-only changes
# -----------------------------------------------------------------------------

# Created after global placement, so the scan stitch and remove_buffers never
# see them, and legalised by the detailed placer that follows.

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

set column_pitch 170.0
set row_pitch    147.0
set edge_gap     10.0
set keep_out_gap 12.0
set move_limit   1.0
set tie_limit    8

set left   [expr {[ord::dbu_to_microns [$core xMin]] + $edge_gap}]
set bottom [expr {[ord::dbu_to_microns [$core yMin]] + $edge_gap}]
set right  [expr {[ord::dbu_to_microns [$core xMax]] - $edge_gap}]
set top    [expr {[ord::dbu_to_microns [$core yMax]] - $edge_gap}]

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
# The hard blockages from keep_outs.tcl already cover every macro and its
# halo. Each grows by the group's half size so no cell of a group lands in it.
set keep_outs {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list \
        [expr {[ord::dbu_to_microns [$box xMin]] - $keep_out_gap}] \
        [expr {[ord::dbu_to_microns [$box yMin]] - $keep_out_gap}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + $keep_out_gap}] \
        [expr {[ord::dbu_to_microns [$box yMax]] + $keep_out_gap}]]
}

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# -----------------------------------------------------------------------------
# Staggered grid
# -----------------------------------------------------------------------------
# Odd rows shift by half a column. A point just inside a keep-out moves to its
# nearest free edge, so the cells along a macro still have a group close; one
# deeper inside is dropped.
set rows    [expr {int(ceil(($top - $bottom) / $row_pitch))}]
set columns [expr {int(ceil(($right - $left) / $column_pitch))}]
set row_step    [expr {($top - $bottom) / $rows}]
set column_step [expr {($right - $left) / $columns}]

set sites {}
for {set row 0} {$row <= $rows} {incr row} {
    set row_y [expr {$bottom + $row * $row_step}]
    set shift [expr {$row % 2 ? 0.5 : 0.0}]
    for {set column 0} {$column <= $columns} {incr column} {
        set x [expr {min($right, $left + ($column + $shift) * $column_step)}]
        set y $row_y
        foreach box $keep_outs {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
                continue
            }
            set moves {}
            foreach {distance to_x to_y} [list \
                [expr {$x - $x0}] $x0 $y  [expr {$x1 - $x}] $x1 $y \
                [expr {$y - $y0}] $x $y0  [expr {$y1 - $y}] $x $y1] {
                if {$to_x >= $left && $to_x <= $right && $to_y >= $bottom && $to_y <= $top
                        && ![inside $to_x $to_y $keep_outs]} {
                    lappend moves [list $distance $to_x $to_y]
                }
            }
            set nearest [lindex [lsort -real -index 0 $moves] 0]
            if {![llength $moves] || [lindex $nearest 0] > $move_limit * $row_step} {
                set x ""
                break
            }
            lassign $nearest distance x y
        }
        if {$x eq "" || [inside $x $y $keep_outs]} {
            continue
        }
        set crowded 0
        foreach site $sites {
            if {hypot($x - [lindex $site 0], $y - [lindex $site 1]) < 0.5 * $row_step} {
                set crowded 1
                break
            }
        }
        if {!$crowded} {
            lappend sites [list $x $y]
        }
    }
}

# -----------------------------------------------------------------------------
# Group content
# -----------------------------------------------------------------------------
# Three lines of cells a group, about 17 um wide: the flop alone, then the
# small gates, then the complex gates with the ties.
set members {
    flop_0  sg13g2_sdfrbpq_1 0 {D SCD SCE CLK RESET_B}
    nand2_0 sg13g2_nand2_1   1 {A B}
    nand2_1 sg13g2_nand2_1   1 {A B}
    nor2_0  sg13g2_nor2_1    1 {A B}
    nor2_1  sg13g2_nor2_1    1 {A B}
    inv_0   sg13g2_inv_1     1 {A}
    inv_1   sg13g2_inv_1     1 {A}
    buf_0   sg13g2_buf_2     1 {A}
    a21oi_0 sg13g2_a21oi_1   2 {A1 A2 B1}
    o21ai_0 sg13g2_o21ai_1   2 {A1 A2 B1}
    mux2_0  sg13g2_mux2_1    2 {A0 A1 S}
}
set line_height 3.78
set group_width 17.0

set tie_master [$db findMaster sg13g2_tielo]
set group_count 0
set spare_area 0.0
set kept {}

foreach site $sites {
    lassign $site x y
    set prefix [format "spare_g%03d" $group_count]
    set line_x [dict create 0 0.0 1 0.0 2 0.0]
    set inputs {}
    set flop_inputs {}

    foreach {suffix master_name line pins} $members {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        set offset [dict get $line_x $line]
        $inst setLocation \
            [ord::microns_to_dbu [expr {$x - $group_width / 2.0 + $offset}]] \
            [ord::microns_to_dbu [expr {$y + ($line - 1) * $line_height}]]
        $inst setPlacementStatus PLACED
        dict set line_x $line [expr {$offset + [ord::dbu_to_microns [$master getWidth]]}]
        set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]

        # The flop stays free of dont_touch: the tree builder stops on a
        # dont_touch flop (ODB-0370), even one whose clock is tied.
        if {$suffix eq "flop_0"} {
            foreach pin $pins {
                lappend flop_inputs [$inst findITerm $pin]
            }
        } else {
            lappend kept $inst
            foreach pin $pins {
                lappend inputs [$inst findITerm $pin]
            }
        }
    }

    # Ties: the flop on one of its own, the gates in runs of at most eight
    set runs [list $flop_inputs]
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_limit} {
        lappend runs [lrange $inputs $first [expr {$first + $tie_limit - 1}]]
    }
    set tie_index 0
    foreach run $runs {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie_index]
        set offset [dict get $line_x 2]
        $tie setLocation \
            [ord::microns_to_dbu [expr {$x - $group_width / 2.0 + $offset}]] \
            [ord::microns_to_dbu [expr {$y + $line_height}]]
        $tie setPlacementStatus PLACED
        lappend kept $tie
        dict set line_x 2 [expr {$offset + [ord::dbu_to_microns [$tie_master getWidth]]}]
        set spare_area [expr {$spare_area + [ord::dbu_to_microns [$tie_master getWidth]] * [ord::dbu_to_microns [$tie_master getHeight]]}]

        set net [odb::dbNet_create $block ${prefix}_low_$tie_index]
        [$tie findITerm L_LO] connect $net
        foreach iterm $run {
            $iterm connect $net
        }
        if {$tie_index > 0} {
            $net setDoNotTouch 1
        }
        incr tie_index
    }
    incr group_count
}

# Supplies go on before dont_touch, which global_connect then respects
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------
set farthest 0.0
set total 0.0
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] cell_x cell_y
    set cell_x [ord::dbu_to_microns $cell_x]
    set cell_y [ord::dbu_to_microns $cell_y]
    set nearest 1e9
    foreach site $sites {
        set nearest [expr {min($nearest, hypot($cell_x - [lindex $site 0], $cell_y - [lindex $site 1]))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
    set total [expr {$total + $nearest}]
    incr cells
}

puts [format "Spare groups: %d on a %.0f x %.0f um staggered grid, %.0f um2" \
    $group_count $column_step $row_step $spare_area]
puts [format "Spare reach from %d cells: %.1f um at most, %.1f um mean" \
    $cells $farthest [expr {$total / $cells}]]
