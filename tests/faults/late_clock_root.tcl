# -----------------------------------------------------------------------------
# late_clock_root.tcl  Delay cells between clk_core and its tree
# -----------------------------------------------------------------------------

set variant eco
set odb_file build/flow/results/ihp-sg13g2/sve/$variant/6_final.odb
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $odb_file
read_spef build/views/sve_slow.spef
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_propagated_clock [all_clocks]

proc mean_insertion {} {
    set arrivals {}
    foreach pin [all_registers -clock clk_core -rise_clock clk_core -clock_pins] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return [expr {[tcl::mathfunc::double [expr [join $arrivals +]]] / [llength $arrivals]}]
}

# Every cell on the port net gets the same stage in front, so the skew and
# the SRAM lead stay and only the insertion delay grows. Stages are added
# until the mean is at least 0.5 ns later and 0.2 ns over the bound. The
# arrivals here carry no derate, so the report's figure is later still.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk_core] getNet]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set clean [mean_insertion]
set target [expr {max($clean + 0.5, 2.4 + 0.2)}]
set stages 0
set mean $clean
while {$mean < $target} {
    if {$stages == 20} {
        error "clk_core mean insertion still [format %.3f $mean] ns after $stages stages"
    }
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        set load [$iterm getInst]
        set name planted_clock_delay_${stages}_[llength [$block getInsts]]
        set delay [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        lassign [$load getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        $iterm disconnect
        $iterm connect $net
        [$delay findITerm A] connect $port_net
        [$delay findITerm X] connect $net
    }
    incr stages
    set mean [mean_insertion]
}
puts [format "clk_core: %d delay stages in front of %d port-net loads, mean insertion %.3f ns, was %.3f ns" \
    $stages [llength $loads] $mean $clean]
write_db $odb_file
