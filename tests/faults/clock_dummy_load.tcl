# -----------------------------------------------------------------------------
# clock_dummy_load.tcl  A buffer with an open output on a leaf net
# -----------------------------------------------------------------------------

set variant eco
set odb_file build/flow/results/ihp-sg13g2/sve/$variant/6_final.odb
read_db $odb_file
set block [ord::get_db_block]

# Leaf net of the first scan register clocked from a buffer, so that spare
# flops with a tied clock are passed over
set register ""
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
            set register $inst
        }
    }
    if {$register ne ""} {
        break
    }
}
if {$register eq ""} {
    error "no scan register with a clock net found"
}
set leaf [[$register findITerm CLK] getNet]

set load [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] planted_clock_load]
lassign [$register getLocation] x y
$load setLocation $x $y
$load setPlacementStatus PLACED
[$load findITerm A] connect $leaf
puts "planted_clock_load: input on [$leaf getName] beside [$register getName], output open"
write_db $odb_file
