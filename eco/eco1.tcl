# -----------------------------------------------------------------------------
# eco1.tcl  ECO 1: counter event kept at the clearing edge
# -----------------------------------------------------------------------------
# Run from the repository root with ECO_IN (release 1.1's final database),
# ECO_OUT, ECO_WORK and NUM_CORES. Spare cells already placed are wired in,
# and no cell is added, removed, moved or resized.

read_db $::env(ECO_IN)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
file mkdir $::env(ECO_WORK)

# -----------------------------------------------------------------------------
# Counters
# -----------------------------------------------------------------------------
# Bit 0 of each counter takes next = old_next | (clear & event). Synthesis
# folded the clear (clear_fire) into the next-state gate of bit 0, a nor3,
# so the clear net is read from that gate, and old_next is 0 whenever the
# clear is 1. The event nets are the registered event outputs.
set counters {
    chips   u_status_core.chips_count\\[0\\]*   chip_committed
    records u_status_core.records_count\\[0\\]* record_taken
    framing u_status_core.framing_count\\[0\\]* framing_error
}

# Each counter takes the first of these that the group nearest its flop
# still has free. The mux selects the event under the clear, which equals
# the OR because old_next is then 0.
#   a21oi  a21oi (A1 clear, A2 event, B1 old_next) -> inv -> next
#   mux    mux2 (S clear, A1 event, A0 old_next) -> next
#   nand   nand2 (clear, event) and inv (old_next) -> nand2 -> next
set structures {
    a21oi {a21oi_0 inv_0}
    mux   {mux2_0}
    nand  {nand2_0 inv_1 nand2_1}
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Instance names keep the escapes of their bus brackets
proc find_one_inst {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco1.tcl: $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco1.tcl: net [$net getName] has no driver"
}

# Every net of the clear's buffer tree carries the clear. The one nearest the
# spare with room under the fanout limit of 8 takes the new load.
set max_fanout 8

proc loads_of {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc tree_root {net} {
    set driver [driver_of $net]
    while {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [driver_of $net]
    }
    return $net
}

proc buffer_tree {net} {
    set net [tree_root $net]
    set tree {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend tree $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return $tree
}

proc pick_net {candidates place} {
    set best ""
    foreach net $candidates {
        if {[loads_of $net] >= $::max_fanout} {
            continue
        }
        set reach [net_reach $net $place]
        if {$best eq "" || $reach < [lindex $best 1]} {
            set best [list $net $reach]
        }
    }
    if {$best eq ""} {
        error "eco1.tcl: no net of [[lindex $candidates 0] getName]'s tree has room for another load"
    }
    return [lindex $best 0]
}

# Nearest pin of a net to a point, before the spare joins it
proc net_reach {net point} {
    set nearest 1e9
    foreach iterm [$net getITerms] {
        set nearest [expr {min($nearest, [distance $point [centre [$iterm getInst]]])}]
    }
    return $nearest
}

# -----------------------------------------------------------------------------
# Spare groups
# -----------------------------------------------------------------------------
# A group's place is the mean centre of its cells
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
if {[dict size $groups] == 0} {
    error "eco1.tcl: no spare groups"
}
set group_place [dict create]
dict for {group members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
        lassign [centre $inst] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
    }
    dict set group_place $group [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getNet] getName]]} {
            return 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# First structure that a group can still build, with its cells
proc free_structure {group} {
    set block [ord::get_db_block]
    foreach {structure members} $::structures {
        set cells {}
        foreach member $members {
            set inst [$block findInst spare_${group}_$member]
            if {$inst eq "NULL" || ![spare_free $inst]} {
                break
            }
            lappend cells $inst
        }
        if {[llength $cells] == [llength $members]} {
            return [list $structure $cells]
        }
    }
    return {}
}

# -----------------------------------------------------------------------------
# Netlist change
# -----------------------------------------------------------------------------
proc join_pin {inst pin net} {
    [$inst findITerm $pin] connect $net
}

# Synthesis fixes no pin order, so the clear is found as the one nor3 input
# whose buffer tree all three counters share
proc next_gate {pattern} {
    set gate [[driver_of [[[find_one_inst $pattern] findITerm D] getNet]] getInst]
    if {![string match sg13g2_nor3_* [[$gate getMaster] getName]]} {
        error "eco1.tcl: bit 0 of $pattern is driven by [[$gate getMaster] getName], not a nor3"
    }
    return $gate
}

set shared {}
foreach {counter pattern event_name} $counters {
    set roots {}
    foreach pin {A B C} {
        lappend roots [[tree_root [[[next_gate $pattern] findITerm $pin] getNet]] getName]
    }
    if {$counter eq "chips"} {
        set shared [lsort -unique $roots]
    } else {
        set shared [lmap root $shared {expr {$root in $roots ? $root : [continue]}}]
    }
}
if {[llength $shared] != 1} {
    error "eco1.tcl: the bit-0 nor3s share [llength $shared] input trees, not one clear"
}
set clear_root [lindex $shared 0]
puts "ECO1: clear found as the tree of $clear_root"

set changed [dict create]
set report {}
foreach {counter pattern event_name} $counters {
    set flop [find_one_inst $pattern]
    set d_pin [$flop findITerm D]
    set old_next [$d_pin getNet]
    set gate [next_gate $pattern]
    foreach pin {A B C} {
        set clear [[$gate findITerm $pin] getNet]
        if {[[tree_root $clear] getName] eq $clear_root} {
            break
        }
    }
    set event [$block findNet $event_name]
    if {$event eq "NULL" || ![string match sg13g2_sdf* [[[[driver_of $event] getInst] getMaster] getName]]} {
        error "eco1.tcl: event net $event_name is not a register output"
    }

    # Nearest group first
    set flop_place [centre $flop]
    set order {}
    dict for {group place} $group_place {
        lappend order [list $group [distance $flop_place $place]]
    }
    set choice {}
    foreach candidate [lsort -real -index 1 $order] {
        set choice [free_structure [lindex $candidate 0]]
        if {[llength $choice]} {
            set group [lindex $candidate 0]
            break
        }
    }
    if {![llength $choice]} {
        error "eco1.tcl: no spare group can build the $counter term"
    }
    lassign $choice structure cells
    set clear [pick_net [buffer_tree $clear] [centre [lindex $cells 0]]]

    foreach inst $cells {
        set place [centre $inst]
        lappend report [format "%-8s %-6s %-22s %-5s %6.1f %6.1f %6.1f %6.1f" $counter $structure [$inst getName] \
            $group [distance $place $flop_place] [net_reach $clear $place] [net_reach $event $place] \
            [net_reach $old_next $place]]
    }

    # Ties first, then the new connections; dont_touch is lifted while the
    # pins move and put back after
    foreach inst $cells {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set tie [$iterm getNet]
                dict set changed [$tie getName] $tie
                set held [$tie isDoNotTouch]
                $tie setDoNotTouch 0
                $iterm disconnect
                $tie setDoNotTouch $held
            }
        }
    }
    $d_pin disconnect
    set next [odb::dbNet_create $block eco1_${counter}_next]
    set new_nets [list $next]
    switch $structure {
        a21oi {
            lassign $cells gate inverter
            set inverted [odb::dbNet_create $block eco1_${counter}_next_n]
            lappend new_nets $inverted
            join_pin $gate A1 $clear
            join_pin $gate A2 $event
            join_pin $gate B1 $old_next
            join_pin $gate Y $inverted
            join_pin $inverter A $inverted
            join_pin $inverter Y $next
        }
        mux {
            lassign $cells mux
            join_pin $mux S $clear
            join_pin $mux A1 $event
            join_pin $mux A0 $old_next
            join_pin $mux X $next
        }
        nand {
            lassign $cells first inverter second
            set both [odb::dbNet_create $block eco1_${counter}_clear_event_n]
            set kept [odb::dbNet_create $block eco1_${counter}_old_next_n]
            lappend new_nets $both $kept
            join_pin $first A $clear
            join_pin $first B $event
            join_pin $first Y $both
            join_pin $inverter A $old_next
            join_pin $inverter Y $kept
            join_pin $second A $both
            join_pin $second B $kept
            join_pin $second Y $next
        }
    }
    $d_pin connect $next
    foreach inst $cells {
        $inst setDoNotTouch 1
    }

    foreach net [concat [list $clear $event $old_next] $new_nets] {
        dict set changed [$net getName] $net
    }
}

puts "ECO1: spare cells used (distances in um from the cell to the flop and to the nearest other pin of the clear, event and old next-state nets)"
puts [format "%-8s %-6s %-22s %-5s %6s %6s %6s %6s" counter form cell group flop clear event next]
foreach line $report {
    puts $line
}

# -----------------------------------------------------------------------------
# Changed nets unrouted
# -----------------------------------------------------------------------------
# The changed nets lose their wires here and are routed in a session of
# their own round every other wire (eco1_hold.py, eco1_route.tcl), and only
# their new wires come back (eco1_splice.tcl). framing_error and
# framing_count[0] enter the same nand2 and nor2 on adjacent pins. With
# framing_count[0] held, a first version of the holding left one Metal2
# spacing violation at the nor2 through 64 passes, so that neighbour is
# routed again with the changed nets.
set neighbours {u_status_core.framing_count\\[0\\]}
foreach name $neighbours {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco1.tcl: no net $name"
    }
    dict set changed [$net getName] $net
}

foreach name [lsort [dict keys $changed]] {
    set net [dict get $changed $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO1: [dict size $changed] nets change: [lsort [dict keys $changed]]"
set names [open [file join $::env(ECO_WORK) eco1_nets.txt] w]
puts $names [join [lsort [dict keys $changed]] "\n"]
close $names
write_db [file join $::env(ECO_WORK) eco1_edited.odb]
