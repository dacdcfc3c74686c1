# -----------------------------------------------------------------------------
# pins.tcl  Fixed pin plan of every interface
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set ::die_right [ord::dbu_to_microns [$die xMax]]
set ::die_top   [ord::dbu_to_microns [$die yMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set core_right  [ord::dbu_to_microns [$core xMax]]

# Pins lie on every second routing track, and three empty places part the
# groups of one interface. The procedures run inside the flow's own, so the
# values that they share are global.
set track_x    0.48
set track_y    0.42
set pitch_x    [expr {2 * $track_x}]
set pitch_y    [expr {2 * $track_y}]
set ::group_gap 3
set ::pin_width 0.20
set ::pin_depth 0.72

proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
    utl::error FLW 910 "no macro matches $pattern"
}

# Ports of a bus in index order, or one scalar port
proc bus_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            return [list $port]
        }
        if {[regexp "^${name}\\\[(\\d+)\\\]$" $port -> index]} {
            lappend bits [list $index $port]
        }
    }
    if {[llength $bits] == 0} {
        utl::error FLW 911 "no port matches $name"
    }
    set ordered {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend ordered [lindex $bit 1]
    }
    return $ordered
}

# A plan is a list of groups, each a list of bus or port names. Empty places
# stand between the groups.
proc plan_places {groups} {
    set places {}
    foreach group $groups {
        if {[llength $places] > 0} {
            lappend places {*}[lrepeat $::group_gap ""]
        }
        foreach name $group {
            lappend places {*}[bus_bits $name]
        }
    }
    return $places
}

proc on_track {value pitch rounding} {
    set tracks [expr "${rounding}([format %.6f [expr {$value / $pitch}]])"]
    return [format %.3f [expr {$tracks * $pitch}]]
}

proc place_edge {edge layer first pitch places} {
    set placed 0
    set offset 0
    foreach port $places {
        set position [format %.3f [expr {$first + $offset * $pitch}]]
        incr offset
        if {$port ne ""} {
            switch $edge {
                west  { set location [list [expr {$::pin_depth / 2}] $position]
                        set size [list $::pin_depth $::pin_width] }
                east  { set location [list [expr {$::die_right - $::pin_depth / 2}] $position]
                        set size [list $::pin_depth $::pin_width] }
                south { set location [list $position [expr {$::pin_depth / 2}]]
                        set size [list $::pin_width $::pin_depth] }
                north { set location [list $position [expr {$::die_top - $::pin_depth / 2}]]
                        set size [list $::pin_width $::pin_depth] }
            }
            place_pin -pin_name $port -layer $layer -location $location -pin_size $size
            incr placed
        }
    }
    utl::info FLW 912 [format "%s edge: %d pins on %s from %.2f to %.2f um" \
        $edge $placed $layer $first $position]
    return $placed
}

# -----------------------------------------------------------------------------
# West edge: spectrum port, centred at mid-height
# -----------------------------------------------------------------------------
set west [plan_places {{spec_valid spec_sop spec_ready} {spec_data}}]
set span [expr {([llength $west] - 1) * $pitch_y}]
set first [on_track [expr {($core_bottom + $core_top - $span) / 2.0}] $track_y ceil]
set count [place_edge west Metal3 $first $pitch_y $west]

# -----------------------------------------------------------------------------
# East edge: record port, centred beside u_surf
# -----------------------------------------------------------------------------
set east [plan_places {{rec_valid rec_ready} {rec_data}}]
set span [expr {([llength $east] - 1) * $pitch_y}]
lassign [macro_box {^u_surf[./]}] surf_left surf_bottom surf_right surf_top
set first [on_track [expr {($surf_bottom + $surf_top - $span) / 2.0}] $track_y ceil]
incr count [place_edge east Metal3 $first $pitch_y $east]

# -----------------------------------------------------------------------------
# North edge: APB, ending 100 um short of the east core edge
# -----------------------------------------------------------------------------
set north [plan_places {{apb_paddr} {apb_pwdata} {apb_prdata}
    {apb_psel apb_penable apb_pwrite apb_pready apb_pslverr presetn pclk}}]
set last [on_track [expr {$core_right - 100.0}] $track_x floor]
set first [expr {$last - ([llength $north] - 1) * $pitch_x}]
incr count [place_edge north Metal2 $first $pitch_x $north]

# -----------------------------------------------------------------------------
# South edge: clock, reset and scan, 50 um east of u_look1
# -----------------------------------------------------------------------------
set south [plan_places {{clk_core rst_core_n} {scan_en scan_mode} {scan_in} {scan_out}}]
set first [on_track [expr {[lindex [macro_box {^u_look1[./]}] 2] + 50.0}] $track_x ceil]
incr count [place_edge south Metal2 $first $pitch_x $south]

# Every signal port must have a place in the plan
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
if {$count != $signals} {
    utl::error FLW 913 "pin plan places $count of $signals signal ports"
}
