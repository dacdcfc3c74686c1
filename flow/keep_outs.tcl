# -----------------------------------------------------------------------------
# keep_outs.tcl  Placement keep-outs round the SRAMs
# -----------------------------------------------------------------------------

# Created after the macro placer has run, because that tool refuses a core
# whose blockages it cannot account for, even with every macro fixed.

set block [ord::get_db_block]
set core  [$block getCoreArea]

set look_halo 20.0
set surf_halo 40.0
set channel_limit 120.0

# A hard placement blockage round a box, clipped to the core
proc keep_out {box margin} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set step  [ord::microns_to_dbu $margin]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $step, [$core xMin])}] [expr {max([$box yMin] - $step, [$core yMin])}] \
        [expr {min([$box xMax] + $step, [$core xMax])}] [expr {min([$box yMax] + $step, [$core yMax])}]
}

# -----------------------------------------------------------------------------
# Halos
# -----------------------------------------------------------------------------
# The look rows sit flush with the core edge, so their halo only keeps cells
# off the pin edge, the gap between the two macros and the east end. The
# surface memory stands in the open and gets 40 um all round.
set surf ""
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp {^u_surf[./]} [$inst getName]]} {
        set surf $inst
        keep_out [$inst getBBox] $surf_halo
    } else {
        lappend rows $inst
        keep_out [$inst getBBox] $look_halo
    }
}

# -----------------------------------------------------------------------------
# Channel mouths
# -----------------------------------------------------------------------------
# Where the surface memory overlaps a look row in x, the space between their
# halos is a channel. A narrow one gets a soft blockage so that the placer
# leaves routing room in it.
set halo [ord::microns_to_dbu $surf_halo]
set there [$surf getBBox]
foreach inst $rows {
    set box [$inst getBBox]
    if {[$box xMax] <= [$there xMin] - $halo} {
        continue
    }
    if {[$box yMin] > [$there yMax]} {
        set low  [expr {[$there yMax] + $halo}]
        set high [expr {[$box yMin] - [ord::microns_to_dbu $look_halo]}]
    } else {
        set low  [expr {[$box yMax] + [ord::microns_to_dbu $look_halo]}]
        set high [expr {[$there yMin] - $halo}]
    }
    if {$high > $low && $high - $low < [ord::microns_to_dbu $channel_limit]} {
        set blockage [odb::dbBlockage_create $block \
            [expr {max([$box xMin], [$there xMin] - $halo)}] $low [$box xMax] $high]
        $blockage setSoft
        puts "Soft blockage in the channel beside [$inst getName]"
    }
}
