# -----------------------------------------------------------------------------
# grt_prepare.tcl  Corner wire RC for repair at global route
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] repair_tools.tcl]
apply_corner_rc $::env(PLATFORM_DIR)/setRC.tcl
