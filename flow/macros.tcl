# -----------------------------------------------------------------------------
# macros.tcl  SRAM rows and the surface memory
# -----------------------------------------------------------------------------

# The macros' signal pins all lie on their south edge in R0. The north row
# stays in R0 and the south row is mirrored, so every pin edge faces the
# middle band where the correlator sits.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]

set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set row_gap     5.0

proc find_sram {master pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            return $inst
        }
    }
    utl::error FLW 902 "no $master instance matches $pattern"
}

set master [[ord::get_db] findMaster $sram_master]
set sram_width  [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]

# -----------------------------------------------------------------------------
# Look rows
# -----------------------------------------------------------------------------
set north_y [expr {$core_top - $sram_height}]
set second_x [expr {$core_left + $sram_width + $row_gap}]

foreach {pattern x y orient} [list \
    {^u_look2[./]} $core_left $north_y     R0 \
    {^u_look3[./]} $second_x  $north_y     R0 \
    {^u_look0[./]} $core_left $core_bottom MX \
    {^u_look1[./]} $second_x  $core_bottom MX] {
    set inst [find_sram $sram_master $pattern]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# -----------------------------------------------------------------------------
# Surface memory
# -----------------------------------------------------------------------------
# The strip between u_surf and the east core edge holds the estimator and the
# record port registers. With the macro against the edge their nets went
# round its west end, about three times their length.
set east_strip 200.0
set middle [expr {($core_bottom + $core_top) / 2.0}]
set surf_x [expr {$core_right - $east_strip - $sram_width}]
set surf_y [expr {$middle - $sram_height / 2.0}]

set inst [find_sram $sram_master {^u_surf[./]}]
place_macro -macro_name [$inst getName] -location [list $surf_x $surf_y] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
