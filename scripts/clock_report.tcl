# -----------------------------------------------------------------------------
# clock_report.tcl  Insertion delay, skew, SRAM lead and cells of the tree
# -----------------------------------------------------------------------------
# Run from the repository root. CLOCK_ODB names the database with its clock
# tree, CLOCK_SPEF its parasitics (else placement estimates are used) and
# CLOCK_CORNER the corner (slow or fast); one corner is loaded per session.
#
# For each clock the rising arrival at every register clock pin (the SRAMs
# left out) is read with the late derate. The insertion delay is their mean,
# the skew their spread. The bounds come from the SVE Engine Specification:
# section 13.3 (Stage balance) keeps about 0.7 ns of the 1.2 ns rule for
# clock skew and wire differences, so the spread of clk_core's register
# arrivals must stay within 0.7 ns; section 11 (Memories) clocks the five
# SRAMs about 0.7 ns ahead of the registers (R9), taken here as a lead of
# 0.5 to 0.9 ns against the mean register arrival of clk_core; and section
# 9.5 (Clock tree) bounds the mean register insertion delay of clk_core at
# 2.4 ns and allows no dummy load. The timing figures are stated at the slow
# corner, so at the fast corner they are reported and not bounded. The
# dummy-load rule is structural and holds at both. CLOCK_SKEW_LIMIT,
# CLOCK_LEAD_MIN, CLOCK_LEAD_MAX and CLOCK_INSERTION_LIMIT override the
# bounds for a test of the script.
#
# Tree cells are classed by their place in the tree (clock_tree_cells.tcl),
# so that a tree built by the flow's own script and one left to the tree
# builder read alike.

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set skew_limit      [env_or CLOCK_SKEW_LIMIT 0.7]
set lead_min        [env_or CLOCK_LEAD_MIN 0.5]
set lead_max        [env_or CLOCK_LEAD_MAX 0.9]
set insertion_limit [env_or CLOCK_INSERTION_LIMIT 2.4]
set corner          [env_or CLOCK_CORNER slow]

source scripts/one_corner.tcl
load_one_corner $corner $::env(CLOCK_ODB) [env_or CLOCK_SPEF ""]

set failed 0

# -----------------------------------------------------------------------------
# Register arrivals by clock
# -----------------------------------------------------------------------------
puts [format "%-10s %-6s %9s %9s %9s %9s %9s" clock corner registers "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"]
set mean_of [dict create]
foreach clock {clk_core pclk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        # The SRAMs count as registers here; they are clocked early on purpose
        # and are reported below.
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival < -1e9 || $arrival > 1e9} {
            continue
        }
        lappend arrivals $arrival
    }
    if {[llength $arrivals] == 0} {
        puts "$clock: no register clock pin has an arrival"
        set failed 1
        continue
    }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathfunc::double [expr [join $arrivals +]]] / [llength $arrivals]}]
    dict set mean_of $clock $mean
    puts [format "%-10s %-6s %9d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $arrivals] $low $mean $high [expr {$high - $low}]]
    if {$corner eq "slow" && $clock eq "clk_core" && $high - $low > $skew_limit} {
        puts [format "clk_core skew %.3f ns over %.2f ns" [expr {$high - $low}] $skew_limit]
        set failed 1
    }
    if {$corner eq "slow" && $clock eq "clk_core" && $mean > $insertion_limit} {
        puts [format "clk_core mean insertion %.3f ns over %.2f ns" $mean $insertion_limit]
        set failed 1
    }
}

# -----------------------------------------------------------------------------
# SRAM clock lead
# -----------------------------------------------------------------------------
set macros [get_cells -quiet -hierarchical *u_macro]
if {[llength $macros] != 5} {
    puts "expected five SRAM macros, found [llength $macros]"
    set failed 1
}
if {[dict exists $mean_of clk_core]} {
    foreach macro $macros {
        foreach name {A_CLK B_CLK} {
            set pin [get_pins -of_objects $macro -filter "name == $name"]
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} {
                puts "[get_full_name $pin]: no arrival"
                set failed 1
                continue
            }
            set lead [expr {[dict get $mean_of clk_core] - $arrival}]
            puts [format "%-28s arrival %6.3f ns, lead %6.3f ns" [get_full_name $pin] $arrival $lead]
            if {$corner eq "slow" && ($lead < $lead_min || $lead > $lead_max)} {
                puts [format "  lead outside %.2f to %.2f ns" $lead_min $lead_max]
                set failed 1
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Tree cells by level and kind
# -----------------------------------------------------------------------------
source scripts/clock_tree_cells.tcl
set block [ord::get_db_block]
set kinds {trunk gate branch leaf dummy}
set dummy_names {}
foreach clock {clk_core pclk} {
    set cells [clock_tree_cells $block $clock]
    dict for {name cell} $cells {
        if {[lindex $cell 1] eq "dummy"} {
            lappend dummy_names $name
        }
    }

    # Counts
    set count [dict create]
    set deepest 0
    dict for {name cell} $cells {
        lassign $cell level kind
        dict incr count "$level $kind"
        dict incr count "all $kind"
        set deepest [expr {max($deepest, $level)}]
    }
    puts ""
    puts "$clock tree cells by level from the port"
    puts [format "%-6s %7s %7s %7s %7s %7s %7s" level {*}$kinds all]
    set levels {}
    for {set level 1} {$level <= $deepest} {incr level} {
        lappend levels $level
    }
    foreach level [concat $levels all] {
        set row {}
        set total 0
        foreach kind $kinds {
            set value [expr {[dict exists $count "$level $kind"] ? [dict get $count "$level $kind"] : 0}]
            lappend row $value
            incr total $value
        }
        if {$total > 0} {
            puts [format "%-6s %7d %7d %7d %7d %7d %7d" $level {*}$row $total]
        }
    }
}

puts ""
set planted [lsearch -all -inline -not -glob $dummy_names clkload*]
puts [format "dummy loads: %d (%d clkload cells, %d other)" [llength $dummy_names] \
    [expr {[llength $dummy_names] - [llength $planted]}] [llength $planted]]
if {[llength $dummy_names] > 0} {
    puts "dummy loads on clock nets: [llength $dummy_names], none allowed"
    foreach name [lrange [concat $planted [lsearch -all -inline -glob $dummy_names clkload*]] 0 4] {
        puts "  dummy load $name ([[[$block findInst $name] getMaster] getName])"
    }
    set failed 1
}

if {$failed} {
    puts "CLOCK REPORT FAIL"
    exit 1
}
puts "CLOCK REPORT PASS"
