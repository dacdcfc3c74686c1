# -----------------------------------------------------------------------------
# pins.tcl  Pin edges by interface
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_right  [ord::dbu_to_microns [$die xMax]]
set die_top    [ord::dbu_to_microns [$die yMax]]
set core_left  [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_mid   [expr {([ord::dbu_to_microns [$core yMin]] + [ord::dbu_to_microns [$core yMax]]) / 2.0}]

# The look rows and the surface memory stand where macros.tcl puts them
set sram [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set sram_width  [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set row_right   [expr {$core_left + 2.0 * $sram_width + 5.0}]
set surf_bottom [expr {$core_mid - $sram_height / 2.0}]

proc ports_like {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# -----------------------------------------------------------------------------
# Edges
# -----------------------------------------------------------------------------
# Spectrum port at mid-height of the west edge
set_io_pin_constraint -pin_names [ports_like spec_*] \
    -region [format "left:%.1f-%.1f" [expr {$core_mid - 120.0}] [expr {$core_mid + 120.0}]]

# Record port on the east edge, below the surface memory and its keep-out
set_io_pin_constraint -pin_names [ports_like rec_*] \
    -region [format "right:%.1f-%.1f" [expr {$surf_bottom - 440.0}] [expr {$surf_bottom - 40.0}]]

# APB on the north edge, east of u_look3
set_io_pin_constraint -pin_names [ports_like apb_* pclk presetn] \
    -region [format "top:%.1f-%.1f" [expr {$row_right + 40.0}] [expr {$die_right - 20.0}]]

# Core clock, reset and test pins on the south edge, east of u_look1
set_io_pin_constraint -pin_names [ports_like clk_core rst_core_n scan_*] \
    -region [format "bottom:%.1f-%.1f" [expr {$row_right + 40.0}] [expr {$die_right - 20.0}]]
