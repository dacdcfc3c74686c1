# -----------------------------------------------------------------------------
# scan_stitch.tcl  Eight scan chains stitched by location
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set chain_count 8
set band_height 40.0

# The clock port behind a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# -----------------------------------------------------------------------------
# Scan flops by clock
# -----------------------------------------------------------------------------
set core_flops {}
set apb_flops  {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set entry [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    switch -- [clock_root [$inst findITerm CLK]] {
        clk_core { lappend core_flops $entry }
        pclk     { lappend apb_flops $entry }
        default  { utl::error FLW 903 "[$inst getName] is clocked by neither clk_core nor pclk" }
    }
}

# Serpentine order: bands of 40 um from south to north, west to east in even
# bands and east to west in odd ones, so a chain never jumps across the die.
proc serpentine {flops band_height} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {int($y / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set core_order [serpentine $core_flops $band_height]
set apb_order  [serpentine $apb_flops $band_height]

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
# Chains 0 to 6 share the clk_core flops in equal runs and chain 7 holds the
# pclk flops, so no chain mixes clocks.
set chains {}
set core_chains [expr {$chain_count - 1}]
set total [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last  [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [lrange $core_order $first $last]
}
lappend chains $apb_order

# A chain that ended on a synchronizer's first stage would give that stage a
# second load at scan_out, so such a flop trades places with the one before it.
set stitched {}
foreach flops $chains {
    set end [expr {[llength $flops] - 1}]
    while {$end > 0 && [string match *stage1* [[lindex $flops $end] getName]]} {
        set flops [lreplace $flops $end-1 $end [lindex $flops $end] [lindex $flops $end-1]]
        incr end -1
    }
    lappend stitched $flops
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
proc output_net {block inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return [$q getNet]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $stitched $chain]
    if {![llength $flops]} {
        utl::error FLW 904 "scan chain $chain has no flops"
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }

    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set net [output_net $block $inst]
    }

    # scan_out is tied low in the RTL: drop the tie and take the last Q
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $tie
            }
        }
        if {![llength [$old getITerms]]} {
            odb::dbNet_destroy $old
        }
    }
    puts [format "Scan chain %d: %d flops" $chain [llength $flops]]
}
