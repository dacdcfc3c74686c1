# -----------------------------------------------------------------------------
# scan_swap.tcl  Every flop becomes its scan twin
# -----------------------------------------------------------------------------

# This runs before the power grid, because scan_replace crashes on IHP once the
# grid exists. The chains are stitched after global placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_en drives nothing, so the scan flops have no enable"
}

# odb cannot swap to a master with more pins, so each flop is rebuilt under
# its own name with the scan master and its nets moved across.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbpq?_[12]$} $name]} {
        continue
    }
    set twin [$db findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
    set flop [$inst getName]
    $inst rename "${flop}_plain"
    set scan [odb::dbInst_create $block $twin $flop]

    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}

puts "Scan swap: $swapped flops now scan flops"
