# -----------------------------------------------------------------------------
# register_on_clock_root.tcl  One clk_core register taken off its leaf net
# -----------------------------------------------------------------------------

set variant eco
set odb_file build/flow/results/ihp-sg13g2/sve/$variant/6_final.odb
read_db $odb_file
set block [ord::get_db_block]

set root [[$block findBTerm clk_core] getNet]
set register ""
foreach inst [$block getInsts] {
    if {[string match {u_lsq.lsq_s4_cross*} [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set register $inst
        break
    }
}
if {$register eq ""} {
    error "no lsq_s4_cross register found"
}
set clock_pin [$register findITerm CLK]
puts "[$register getName]: CLK moved from [[$clock_pin getNet] getName] to [$root getName]"
$clock_pin disconnect
$clock_pin connect $root
write_db $odb_file
