# -----------------------------------------------------------------------------
# sram_lead.tcl  SRAM clock lead against the register arrivals
# -----------------------------------------------------------------------------

# Each SRAM's clock pins hang on their region's tap, one level above the
# clock gates, so they lead the registers by the gate level and the fixed
# leaf depth. The lead is measured at the slow corner against the mean
# register arrival of clk_core. A pin that lags the window moves one level up
# the trunk, and a pin that leads past it gets a small buffer of its own;
# every change is logged. Returns the number of pins changed, or with change
# at 0 the number outside the window, which are then only reported.
proc check_sram_lead {stage lead_min lead_max {change 1}} {
    set arrivals {}
    foreach pin [all_registers -clock clk_core -rise_clock clk_core -clock_pins] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set register_mean [expr {[tcl::mathfunc::double [expr [join $arrivals +]]] / [llength $arrivals]}]

    set pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == A_CLK || name == B_CLK"]
    if {[llength $pins] != 10} {
        error "sram_lead.tcl: [llength $pins] SRAM clock pins found, 10 expected"
    }
    set changed 0
    foreach pin $pins {
        set name [get_full_name $pin]
        set lead [expr {$register_mean - [get_property $pin arrival_max_rise]}]
        puts [format "%s: %s leads by %.3f ns" $stage $name $lead]
        if {$lead >= $lead_min && $lead <= $lead_max} {
            continue
        }
        if {!$change} {
            puts [format "%s: %s lies outside %.1f to %.1f ns, left as it is" $stage $name $lead_min $lead_max]
            incr changed
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$lead < $lead_min} {
            set driver ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
                puts "$stage: $name lags the window and has no level above it"
                continue
            }
            set upper [[$driver findITerm A] getNet]
            set loads 0
            foreach other [$upper getITerms] {
                incr loads [$other isInputSignal]
            }
            if {$loads >= 8} {
                puts "$stage: $name lags the window and [$upper getName] has no free load"
                continue
            }
            $iterm disconnect
            $iterm connect $upper
            puts "$stage: $name moved up to [$upper getName] ahead of [$driver getName]"

            # A buffer left with no load would stop the router
            set lower [[$driver findITerm X] getNet]
            set remaining 0
            foreach other [$lower getITerms] {
                incr remaining [$other isInputSignal]
            }
            if {$remaining == 0} {
                puts "$stage: [$driver getName] has no load left and is removed"
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $lower
            }
        } else {
            lassign [$iterm getAvgXY] found x y
            set buffer clkmacro_[string map {. _ / _} $name]
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $pin] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $buffer -net_name ${buffer}_net
            puts "$stage: $name leads past the window, buffer $buffer inserted"
        }
        incr changed
    }
    puts [format "%s: mean register arrival %.3f ns, %d SRAM clock pins changed" $stage $register_mean $changed]
    return $changed
}
