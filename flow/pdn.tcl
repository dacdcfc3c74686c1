# -----------------------------------------------------------------------------
# pdn.tcl  Power grid: Metal1 rails, Metal5 and TopMetal1 straps
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
# The SRAM array supply joins the core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# The block's supply pins are its TopMetal1 straps, and TopMetal2 is left to
# the chip. Metal5 straps run at 37.8 um, so every 47 um supply band on a
# macro's Metal4 pins is crossed by both nets.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal5    -width 1.80 -pitch 37.8 -offset 9.45 -spacing 17.1
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.00 -pitch 75.6 -offset 18.9 -spacing 33.8

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------
# Only vias: the core grid's Metal5 straps cross the macros' Metal4 pins
define_pdn_grid -name sram_grid -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist \
    -grid_over_boundary -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
