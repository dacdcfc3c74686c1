# -----------------------------------------------------------------------------
# slow_stage_group.tcl  Weakest drive on the ifft_s1 input cone
# -----------------------------------------------------------------------------

set variant eco
set odb_file build/flow/results/ihp-sg13g2/sve/$variant/6_final.odb
read_db $odb_file
set block [ord::get_db_block]
set db    [ord::get_db]

# Registers of the group
set pending {}
foreach inst [$block getInsts] {
    if {[string match {u_ifft.ifft_s1_*} [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend pending [$inst findITerm D]
    }
}
if {[llength $pending] == 0} {
    error "no ifft_s1 register found"
}

# Combinational cone back to the launching registers
set cone [dict create]
while {[llength $pending] > 0} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $cone [$inst getName]] || [$inst isBlock]
            || [regexp {^sg13g2_(sdf|df|dl|tie|lgcp)} $master]} {
            continue
        }
        dict set cone [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend pending $input
            }
        }
    }
}

# Every cell of the cone to drive strength 1
set swapped 0
dict for {name inst} $cone {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_([0-9]+)$} $master -> family strength] || $strength == 1} {
        continue
    }
    set weakest [$db findMaster ${family}_1]
    if {$weakest eq "NULL"} {
        continue
    }
    $inst swapMaster $weakest
    incr swapped
}
puts "ifft_s1 cone: [dict size $cone] cells, $swapped set to drive strength 1"
if {$swapped == 0} {
    error "no cell of the ifft_s1 cone could be weakened"
}
write_db $odb_file
