# -----------------------------------------------------------------------------
# views_netlist.tcl  Netlist with supply pins for chip-level LVS
# -----------------------------------------------------------------------------
# Run from the repository root with NETLIST_ODB and NETLIST_OUT.

read_db $::env(NETLIST_ODB)
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)
