# -----------------------------------------------------------------------------
# antenna_diodes.tcl  Antenna diodes at the SRAMs' pins and at the gates that
#                     the SRAMs drive
# -----------------------------------------------------------------------------
# OpenROAD's antenna check sees of an SRAM only the pin areas that its LEF
# states, not the metal and gates inside the macro, so a net across the
# macro's edge can break the kit's antenna rule in the GDS while
# check_antennas passes, and a new route moves such a fault to another net.
# Every net across the edge is therefore protected before routing:
#  - each connected input pin of an SRAM gets an sg13g2_antennanp, put at
#    the pin for legalisation to move to the nearest free site beyond the
#    macro's halo, where no cell may stand;
#  - each gate input on a net that an SRAM output drives gets an
#    sg13g2_antennanp put on the gate and legalised beside it.
# A diode is named after the pin that it protects. Called again on the same
# block, the procedure adds only the diodes that are missing and moves any
# existing diode back onto the net of its pin, since repair can split a net
# between a diode and its pin.
#
# A diode is a load like any other, and the liberty's and the SDC's fanout
# limit of 8 holds: a net that the diodes take past 7 loads (one is kept for
# the router's own antenna repair) gets buffers, each driving pins together
# with their diodes, placed at their centre. A buffer on an SRAM output is
# itself a gate that the SRAM drives, and gets a diode too.
#
# Usage: sve_antenna_diodes   (then global_connect and detailed_placement)

set ::sve_diode_fanout 7

proc sve_diode_name {inst_name pin_name} {
    return "antenna_[regsub -all {[^A-Za-z0-9_]} "${inst_name}_$pin_name" _]"
}

# One diode for a pin: create it or bring it back onto the pin's net.
# Returns the state (new, moved or kept) and the diode.
proc sve_diode_for {block master iterm} {
    set net [$iterm getNet]
    set name [sve_diode_name [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    set diode [$block findInst $name]
    if {$diode ne "NULL"} {
        if {[[$diode getMaster] getName] ne [$master getName]} {
            utl::error FLW 941 "antenna_diodes.tcl: $name exists and is no antenna diode"
        }
        set pin [$diode findITerm A]
        if {[$pin getNet] ne $net} {
            $pin disconnect
            $pin connect $net
            return [list moved $diode]
        }
        return [list kept $diode]
    }
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect $net
    return [list new $diode]
}

proc sve_place_diodes {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set diode_master [$db findMaster sg13g2_antennanp]
    if {$diode_master eq "NULL"} {
        utl::error FLW 940 "antenna_diodes.tcl: no sg13g2_antennanp in the libraries"
    }
    set width [$diode_master getWidth]
    set added_pins 0
    set added_gates 0
    set moved 0
    set kept 0

    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set mbox [$macro getBBox]
        foreach iterm [$macro getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {[$mterm getIoType] eq "INPUT"} {
                lassign [sve_diode_for $block $diode_master $iterm] state diode
                if {$state ne "new"} {
                    incr [expr {$state eq "moved" ? "moved" : "kept"}]
                    continue
                }
                # At the pin, for legalisation to put on the nearest free
                # site beyond the macro's halo
                set pbox [$iterm getBBox]
                $diode setLocation [expr {([$pbox xMin] + [$pbox xMax] - $width) / 2}] \
                    [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
                $diode setPlacementStatus PLACED
                incr added_pins
            } elseif {[$mterm getIoType] eq "OUTPUT"} {
                foreach sink [$net getITerms] {
                    if {![$sink isInputSignal]} {
                        continue
                    }
                    set inst [$sink getInst]
                    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq [$diode_master getName]} {
                        continue
                    }
                    lassign [sve_diode_for $block $diode_master $sink] state diode
                    if {$state ne "new"} {
                        incr [expr {$state eq "moved" ? "moved" : "kept"}]
                        continue
                    }
                    set box [$inst getBBox]
                    $diode setLocation [$box xMin] [$box yMin]
                    $diode setPlacementStatus PLACED
                    incr added_gates
                }
            }
        }
    }
    return [list $added_pins $added_gates $moved $kept]
}

proc sve_is_diode {inst} {
    return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [string match antenna_* [$inst getName]]}]
}

# Input loads of a net
proc sve_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Buffers for each net with diodes that has more loads than the limit. Each
# pin moves with its diode, nearest pins together. Returns the buffers added.
proc sve_diode_fanout {limit} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set buffer_master [$db findMaster sg13g2_buf_2]
    set nets {}
    foreach inst [$block getInsts] {
        if {[sve_is_diode $inst]} {
            dict set nets [[$inst findITerm A] getNet] 1
        }
    }
    set added 0
    foreach net [lsort [dict keys $nets]] {
        set loads [sve_loads $net]
        set count [llength $loads]
        if {$count <= $limit} {
            continue
        }
        # Units: a pin with its diode, ordered along x and then y
        set units {}
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[sve_is_diode $inst]} {
                continue
            }
            set diode [$block findInst [sve_diode_name [$inst getName] [[$iterm getMTerm] getName]]]
            if {$diode eq "NULL" || [[$diode findITerm A] getNet] ne $net} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [$inst getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend units [list $x $y $iterm [$diode findITerm A]]
        }
        set units [lsort -integer -index 0 [lsort -integer -index 1 $units]]
        set base [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
        set index 0
        while {$count > $limit && [llength $units] > 0} {
            set group {}
            while {[llength $units] > 0 && 2 * ([llength $group] + 1) <= $limit} {
                lappend group [lindex $units 0]
                set units [lrange $units 1 end]
            }
            set name antenna_buf_${base}_$index
            incr index
            if {[$block findInst $name] ne "NULL"} {
                utl::error FLW 943 "antenna_diodes.tcl: $name exists already"
            }
            set buffer [odb::dbInst_create $block $buffer_master $name]
            set out [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $out
            set sx 0
            set sy 0
            foreach unit $group {
                lassign $unit x y pin diode
                incr sx $x
                incr sy $y
                foreach iterm [list $pin $diode] {
                    $iterm disconnect
                    $iterm connect $out
                }
            }
            $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
            $buffer setPlacementStatus PLACED
            set count [expr {$count - 2 * [llength $group] + 1}]
            incr added
        }
        if {$count > $limit} {
            utl::error FLW 944 "antenna_diodes.tcl: [$net getName] keeps $count loads against $limit"
        }
    }
    return $added
}

proc sve_antenna_diodes {} {
    lassign [sve_place_diodes] pins gates moved kept
    set buffers [sve_diode_fanout $::sve_diode_fanout]
    lassign [sve_place_diodes] more_pins more_gates more_moved more_kept
    set buffers_again [sve_diode_fanout $::sve_diode_fanout]
    if {$more_pins + $more_moved + $buffers_again > 0} {
        utl::error FLW 945 "antenna_diodes.tcl: a second pass changed SRAM input diodes or fanout"
    }
    puts "Antenna diodes: [expr {$pins + $more_pins}] added at SRAM inputs,\
        [expr {$gates + $more_gates}] at gates that SRAMs drive, $moved moved back onto their pin's net,\
        $kept in place; $buffers buffers keep nets within $::sve_diode_fanout loads"
}
