# -----------------------------------------------------------------------------
# views_liberty.tcl  Late and early Liberty models of one mode and corner
# -----------------------------------------------------------------------------
# Run from the repository root with LIB_MODE (func or shift), LIB_CORNER (slow
# or fast), LIB_ODB, LIB_SPEF, LIB_SDC (the standalone SDC of that mode and
# corner), LIB_WORK, LIB_OUT (the late model), LIB_EARLY_OUT and LIB_OCV (1
# for late tables, constraint arcs and clock insertion under the SDC's
# derates, else 0).

source scripts/views_corner.tcl

set mode   $::env(LIB_MODE)
set corner $::env(LIB_CORNER)
set ocv    $::env(LIB_OCV)
if {$mode ni {func shift}} {
    error "views_liberty.tcl: unknown mode $mode"
}
if {$ocv ni {0 1}} {
    error "views_liberty.tcl: LIB_OCV is $ocv, expected 0 or 1"
}

# -----------------------------------------------------------------------------
# Model constraints
# -----------------------------------------------------------------------------
# write_timing_model counts the driving cell of the clock port into every arc,
# so the model is written from a copy of the SDC without set_driving_cell.
# Port delays, loads and derates are set aside by the command itself.
# The shift model also leaves scan_en free, because scan_en switches between
# shift and capture at the tester's rate and needs setup and hold arcs. That
# model then covers shift and capture at the shift period.
set in [open $::env(LIB_SDC)]
set kept {}
set dropped 0
foreach line [split [read $in] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]
        || ($mode eq "shift" && [regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports scan_en\]} $line])} {
        incr dropped
        continue
    }
    lappend kept $line
}
close $in
if {$dropped != [expr {$mode eq "shift" ? 2 : 1}]} {
    error "views_liberty.tcl: $dropped line(s) left out of $::env(LIB_SDC)"
}
set model_sdc [file join $::env(LIB_WORK) sve_model_${mode}_$corner.sdc]
set out [open $model_sdc w]
puts $out [join $kept \n]
close $out
puts "views_liberty.tcl: $dropped line(s) left out of $model_sdc"

load_views_corner $corner $::env(LIB_ODB) $::env(LIB_SPEF) [list source $model_sdc]
set_propagated_clock [get_clocks {clk_core pclk}]

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------
set library [expr {$mode eq "func" ? "sve_top_$corner" : "sve_top_shift_$corner"}]
write_timing_model -scene $corner -library_name $library -cell_name sve_top $::env(LIB_OUT)

# -----------------------------------------------------------------------------
# Clock-to-output tables
# -----------------------------------------------------------------------------
# write_timing_model adds the driver's delay at each load to the arrival with
# no load, less the driver's delay at the port's own wire, which leaves the
# wire out and reads up to 50 ps fast at the slow corner. Each table is timed
# again at its loads instead. The SPEF is read again after every set_load,
# which is otherwise timed wrongly.
set in [open $::env(LIB_OUT)]
set text [read $in]
close $in

# Each table carries its own load index, which follows the size of the
# port's driver, so every table is timed at the loads of its own index.
set lines [split $text \n]
set indices [dict create]
set value_lines [dict create]
set pin ""
set clock ""
set table ""
set number 0
foreach line $lines {
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set table ""
    } elseif {[regexp {^\s*cell_(rise|fall)\(template_\w+\)} $line -> edge]} {
        set table "$pin $clock $edge"
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
        dict set indices $table [split [string map {" " ""} $index] ,]
    } elseif {$table ne "" && [regexp {^\s*values\(} $line]} {
        dict set value_lines $number $table
        set table ""
    }
    incr number
}
if {[dict size $indices] == 0 || [dict size $value_lines] != [dict size $indices]} {
    error "views_liberty.tcl: [dict size $indices] indices and [dict size $value_lines] clock-to-output tables in $::env(LIB_OUT)"
}
set loads [lsort -unique -real [concat {*}[dict values $indices]]]

# -----------------------------------------------------------------------------
# Constraint arcs under OCV
# -----------------------------------------------------------------------------
# write_timing_model sets the SDC's derates aside. With LIB_OCV each setup and
# hold arc is timed again under them, with late data against the early clock
# for setup and early data against the late clock for hold, and takes the
# largest margin over its endpoints as the command does. The outputs are
# unloaded as in the command, because a driver that also feeds an output port
# is slower with the SDC's load.
proc derated_margin {pin clock check edge} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -${edge}_from [get_ports $pin] \
                     -to [get_clocks $clock] -group_path_count 100000] {
        set points  [get_property $end points]
        set data    [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set library [sta::time_sta_ui [$end margin]]
        set margin  [expr {$check eq "setup" ? $data - $latency + $library : $latency - $data + $library}]
        if {$worst eq "" || $margin > $worst} {
            set worst $margin
        }
    }
    if {$worst eq ""} {
        error "views_liberty.tcl: no $check path from $pin $edge to $clock"
    }
    return [format %.5f $worst]
}

if {$ocv} {
    set_load 0.0 [all_outputs]
    read_spef -corner $corner $::env(LIB_SPEF)
    set type ""
    set check ""
    set edge ""
    set derated 0
    set number 0
    foreach line $lines {
        regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set check ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
            set check [expr {$type in {setup_rising hold_rising} ? [lindex [split $type _] 0] : ""}]
        } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
            if {$check eq ""} {
                error "views_liberty.tcl: constraint table of $pin under timing_type $type"
            }
        } elseif {$edge ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
            set margin [derated_margin $pin $clock $check $edge]
            lset lines $number "${indent}values(\"$margin\");"
            incr derated
            set edge ""
        }
        incr number
    }
    puts "views_liberty.tcl: $derated setup and hold arcs timed under the derates"
}

# -----------------------------------------------------------------------------
# Clock insertion under OCV
# -----------------------------------------------------------------------------
# write_timing_model times the clock tree paths without the derates as well.
# With LIB_OCV each max_clock_tree_path takes the latest register clock
# arrival under the late derate and each min_clock_tree_path the earliest
# under the early derate, in the late and the early model alike, as sign-off
# derates the block's own clock paths.
if {$ocv} {
    with_output_to_variable report {
        report_clock_latency -clock [get_clocks {clk_core pclk}] -include_internal_latency -digits 5
    }
    set latencies [dict create]
    foreach line [split $report \n] {
        if {[regexp {^Clock (\S+)$} $line -> clock_name]} {
            set pair ""
        } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            set pair "$from $to"
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
            dict set latencies "$clock_name $pair min_clock_tree_path" $early
            dict set latencies "$clock_name $pair max_clock_tree_path" $late
        }
    }

    set type ""
    set sense ""
    set edge ""
    set inserted 0
    set number 0
    foreach line $lines {
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        regexp {^\s*timing_sense\s*:\s*(\w+);} $line -> sense
        regexp {^\s*cell_(rise|fall)\(} $line -> edge
        if {[regexp {^\s*timing\(\)} $line]} {
            set type ""
            set sense ""
            set edge ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+_clock_tree_path);} $line -> type]} {
            set edge ""
        } elseif {$type ne "" && $edge ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
            # A negative_unate tree path would need the opposite source edge
            if {$sense ne "positive_unate"} {
                error "views_liberty.tcl: $type of $pin is $sense, expected positive_unate"
            }
            set key "$pin $edge $edge $type"
            if {![dict exists $latencies $key]} {
                error "views_liberty.tcl: report_clock_latency gives no $edge latency of $pin for $type"
            }
            lset lines $number "${indent}values(\"[format %.5f [dict get $latencies $key]]\");"
            incr inserted
            set edge ""
        }
        incr number
    }
    if {$inserted != 8} {
        error "views_liberty.tcl: $inserted clock insertion tables timed, expected 8"
    }
    puts "views_liberty.tcl: $inserted clock insertion tables timed under the derates"
}

# -----------------------------------------------------------------------------
# Late and early tables
# -----------------------------------------------------------------------------
# The early tables take the earliest arrival under the SDC's early derate,
# because the chip times hold against them and the block's own hold was signed
# off with that derate. Without LIB_OCV the late tables take the latest
# arrival without derate, as the constraint arcs, and with it under the SDC's
# late derate.
if {!$ocv} {
    set_timing_derate -late 1.0 -cell_delay
    set_timing_derate -late 1.0 -net_delay
}
set arrivals [dict create]
foreach load $loads {
    set_load $load [all_outputs]
    read_spef -corner $corner $::env(LIB_SPEF)
    foreach key [dict keys $indices] {
        lassign $key name clock edge
        foreach delay {max min} {
            set path [lindex [find_timing_paths -path_delay $delay -from [get_clocks $clock] \
                -${edge}_to [get_ports $name] -group_path_count 1] 0]
            if {$path ne ""} {
                set arrival [get_property [lindex [get_property $path points] end] arrival]
                dict set arrivals $delay $key $load [format %.5f $arrival]
            }
        }
    }
}

proc timed_tables {delay} {
    set lines $::lines
    dict for {number key} $::value_lines {
        if {![dict exists $::arrivals $delay $key]} {
            error "views_liberty.tcl: no $delay path for the table of $key"
        }
        set values {}
        foreach load [dict get $::indices $key] {
            lappend values [dict get $::arrivals $delay $key $load]
        }
        regexp {^\s*} [lindex $lines $number] indent
        lset lines $number "${indent}values(\"[join $values ,]\");"
    }
    puts "views_liberty.tcl: [dict size $::value_lines] $delay clock-to-output tables timed at [llength $::loads] loads"
    return [join $lines \n]
}

set late  [timed_tables max]
set early [timed_tables min]
set early_library ${library}_early
if {[regsub "^library \\($library\\)" $early "library ($early_library)" early] != 1} {
    error "views_liberty.tcl: library $library not found in $::env(LIB_OUT)"
}

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------
# write_timing_model gives VDD and VSS as plain inputs, which a chip-level
# timer would leave unconstrained. They are rewritten as pg_pin groups with a
# voltage map at the corner's supply.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
    error "views_liberty.tcl: no nom_voltage in $::env(LIB_OUT)"
}
foreach {model path} [list $late $::env(LIB_OUT) $early $::env(LIB_EARLY_OUT)] {
    foreach {supply type} {VDD primary_power VSS primary_ground} {
        set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
        set replacement "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
        if {[regsub $pattern $model $replacement model] != 1} {
            error "views_liberty.tcl: $supply is not a plain input pin in $path"
        }
    }
    set voltage_map "  voltage_map ( VDD, $volts );\n  voltage_map ( VSS, 0.0 );\n"
    if {[regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $model "\\1$voltage_map" model] != 1} {
        error "views_liberty.tcl: nom_voltage not found once in $path"
    }
    set out [open $path w]
    puts -nonewline $out $model
    close $out
}
puts "views_liberty.tcl: $mode $corner models $library and $early_library written, supplies as pg_pin at $volts V"
