# -----------------------------------------------------------------------------
# place_checks.tcl  Stop the flow on unconstrained or illegal placement
# -----------------------------------------------------------------------------

set block  [ord::get_db_block]
set faults {}

# Buffers from placement repair join the supply nets
global_connect

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# OpenSTA only warns when a name in the SDC matches nothing, so the logs of
# the sessions that read the project's SDC are searched for that warning.
foreach log [glob -nocomplain $::env(LOG_DIR)/1_synth.log $::env(LOG_DIR)/2_1_floorplan.log] {
    if {![catch {exec grep -E {WARNING STA-[0-9]+\].*(not found|matched nothing|no valid objects)} $log} found]} {
        lappend faults "a constraint matches nothing:\n$found"
    }
}

# check_setup only prints what it finds, so its report is captured. The two
# reset inputs have no input delay on purpose: a set_max_delay bounds them.
utl::teeStringBegin
check_setup -verbose
set report [utl::teeStringEnd]
foreach pattern {{unconstrained endpoint} {missing set_output_delay} {no clock} {loop} {generated clock}} {
    if {[regexp -nocase $pattern $report]} {
        lappend faults "check_setup reports $pattern"
    }
}

# -----------------------------------------------------------------------------
# Macros and cells
# -----------------------------------------------------------------------------
check_placement -verbose

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend faults "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] leaves the core"
    }
    foreach other $macros {
        set there [$other getBBox]
        if {[$box xMin] < [$there xMax] && [$there xMin] < [$box xMax] && [$box yMin] < [$there yMax] && [$there yMin] < [$box yMax]} {
            lappend faults "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Legalised now, the spare groups become FIRM, so that no later legalisation or
# repair moves them before a metal-only change needs them.
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr spares
    }
}
if {!$spares} {
    lappend faults "no spare cells"
}
puts "Spare cells fixed: $spares"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr floating
            if {$floating <= 10} {
                puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$floating} {
    lappend faults "$floating supply pins are on no supply net"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "$net grid: $message"
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {[llength $faults]} {
    foreach fault $faults {
        puts "Placement check: $fault"
    }
    utl::error FLW 905 "[llength $faults] placement checks failed"
}
puts "Placement checks passed"
