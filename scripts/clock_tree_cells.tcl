# -----------------------------------------------------------------------------
# clock_tree_cells.tcl  Level and kind of every clock tree cell
# -----------------------------------------------------------------------------
# clock_tree_cells BLOCK PORT returns a dict from cell name to a list of
# level, kind and driving tree cell ("" on the port net). The walk passes
# buffers, inverters and the CLK pin of a gate, and stops at macros and at
# clock pins of registers and latches. A cell with GATE and GCLK pins is a
# gate. A dummy load is a cell whose outputs drive nothing, or one of the
# tree builder's clkload cells. A trunk cell has a gate below it (or is
# named as a trunk or tap buffer), a branch cell hangs from the trunk or the
# port with no gate below it (or is named as a free branch), and every
# other buffer is a leaf. Level 1 is the cells on the port net.

proc clock_tree_is_gate {inst} {
    return [expr {[$inst findITerm GATE] ne "NULL" && [$inst findITerm GCLK] ne "NULL"}]
}

proc clock_tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return [list $loads [llength [$net getBTerms]]]
}

proc clock_tree_outputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc clock_tree_passes {inst pin} {
    if {[[$inst getMaster] isBlock]} {
        return 0
    }
    if {[clock_tree_is_gate $inst]} {
        return [expr {$pin eq "CLK"}]
    }
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        } elseif {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GATE GATE_N}} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}

proc clock_tree_cells {block port_name} {
    set port [$block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "clock_tree_cells: no port net for $port_name"
    }

    # Walk down from the port net
    set level_of [dict create]
    set driver_of [dict create]
    set order {}
    set frontier [list [list [$port getNet] 0 ""]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach item $frontier {
            lassign $item net depth parent
            foreach iterm [lindex [clock_tree_loads $net] 0] {
                set inst [$iterm getInst]
                set name [$inst getName]
                if {[dict exists $level_of $name] || ![clock_tree_passes $inst [[$iterm getMTerm] getName]]} {
                    continue
                }
                dict set level_of $name [expr {$depth + 1}]
                dict set driver_of $name $parent
                lappend order $inst
                foreach output [clock_tree_outputs $inst] {
                    lappend next [list $output [expr {$depth + 1}] $name]
                }
            }
        }
        set frontier $next
    }

    # Dummy loads and gates, then the trunk from each gate up
    set kind_of [dict create]
    foreach inst $order {
        set name [$inst getName]
        set driven 0
        foreach output [clock_tree_outputs $inst] {
            lassign [clock_tree_loads $output] loads ports
            incr driven [expr {[llength $loads] + $ports}]
        }
        if {$driven == 0 || [string match clkload* $name]} {
            dict set kind_of $name dummy
        } elseif {[clock_tree_is_gate $inst]} {
            dict set kind_of $name gate
        } elseif {[string match clktrunk_* $name] || [string match clktap_* $name]} {
            dict set kind_of $name trunk
        }
    }
    foreach inst $order {
        set name [$inst getName]
        if {[dict exists $kind_of $name] && [dict get $kind_of $name] eq "gate"} {
            set up [dict get $driver_of $name]
            while {$up ne "" && (![dict exists $kind_of $up] || [dict get $kind_of $up] ne "trunk")} {
                dict set kind_of $up trunk
                set up [dict get $driver_of $up]
            }
        }
    }

    # Branch and leaf buffers
    set cells [dict create]
    foreach inst $order {
        set name [$inst getName]
        set up [dict get $driver_of $name]
        if {![dict exists $kind_of $name]} {
            if {[string match clkfree_* $name] || $up eq "" || [dict get $kind_of $up] eq "trunk"} {
                dict set kind_of $name branch
            } else {
                dict set kind_of $name leaf
            }
        }
        dict set cells $name [list [dict get $level_of $name] [dict get $kind_of $name] $up]
    }
    return $cells
}
