# -----------------------------------------------------------------------------
# clear_off_chips_gate.tcl  CHIPS bit-0 gate loses the clear
# -----------------------------------------------------------------------------
# Every input of the CHIPS bit-0 nor3 moves to the commit event, so that the
# three bit-0 gates share no clear. ECO_FAULT_IN and ECO_FAULT_OUT name the
# databases.

read_db $::env(ECO_FAULT_IN)
set block [ord::get_db_block]

set flop ""
foreach inst [$block getInsts] {
    if {[string match {u_status_core.chips_count\\\[0\\\]*} [$inst getName]]} {
        set flop $inst
    }
}
if {$flop eq ""} {
    error "CHIPS bit 0 not found"
}
foreach iterm [[[$flop findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
    }
}
set event [$block findNet chip_committed]
foreach pin {A B C} {
    set iterm [$gate findITerm $pin]
    $iterm disconnect
    $iterm connect $event
}
puts "[$gate getName]: inputs A, B and C on chip_committed"
write_db $::env(ECO_FAULT_OUT)
