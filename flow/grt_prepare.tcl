# -----------------------------------------------------------------------------
# grt_prepare.tcl  Corner wire RC and antenna diodes before global route
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] repair_tools.tcl]
apply_corner_rc $::env(PLATFORM_DIR)/setRC.tcl

# Antenna diodes at the SRAMs' pins and at the gates that they drive, placed
# before the first global route so that every later route has them
source [file join [file dirname [info script]] antenna_diodes.tcl]
sve_antenna_diodes
global_connect
detailed_placement
check_placement -verbose
