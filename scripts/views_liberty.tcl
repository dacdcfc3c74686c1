# -----------------------------------------------------------------------------
# views_liberty.tcl  Liberty timing model of one corner
# -----------------------------------------------------------------------------
# Run from the repository root with LIB_CORNER (slow or fast), LIB_ODB,
# LIB_SPEF, LIB_SDC (the standalone functional SDC of that corner), LIB_WORK
# and LIB_OUT.

source scripts/views_corner.tcl

set corner $::env(LIB_CORNER)

# -----------------------------------------------------------------------------
# Model constraints
# -----------------------------------------------------------------------------
# write_timing_model counts the driving cell of the clock port into every arc,
# so the model is written from a copy of the SDC without set_driving_cell.
# Port delays, loads and derates are set aside by the command itself.
set in [open $::env(LIB_SDC)]
set kept {}
set dropped 0
foreach line [split [read $in] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
close $in
set model_sdc [file join $::env(LIB_WORK) sve_model_$corner.sdc]
set out [open $model_sdc w]
puts $out [join $kept \n]
close $out
puts "views_liberty.tcl: $dropped set_driving_cell line(s) left out of $model_sdc"

load_views_corner $corner $::env(LIB_ODB) $::env(LIB_SPEF) [list source $model_sdc]
set_propagated_clock [get_clocks {clk_core pclk}]

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------
write_timing_model -scene $corner -library_name sve_top_$corner -cell_name sve_top $::env(LIB_OUT)

# -----------------------------------------------------------------------------
# Clock-to-output tables
# -----------------------------------------------------------------------------
# write_timing_model adds the driver's delay at each load to the arrival with
# no load, less the driver's delay at the port's own wire, which leaves the
# wire out and reads up to 50 ps fast at the slow corner. Each table is timed
# again at its loads instead, without derates as in the model. The SPEF is read
# again after every set_load, which is otherwise timed wrongly.
set in [open $::env(LIB_OUT)]
set text [read $in]
close $in

# Each table carries its own load index, which follows the size of the
# port's driver, so every table is timed at the loads of its own index.
set indices [dict create]
set pin ""
set table ""
foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set table ""
    } elseif {[regexp {^\s*cell_(rise|fall)\(template_1\)} $line -> edge]} {
        set table $edge
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
        dict set indices "$pin $table" [split [string map {" " ""} $index] ,]
        set table ""
    }
}
if {[dict size $indices] == 0} {
    error "views_liberty.tcl: no clock-to-output table in $::env(LIB_OUT)"
}
set loads [lsort -unique -real [concat {*}[dict values $indices]]]

unset_timing_derate
set arrivals [dict create]
foreach load $loads {
    set_load $load [all_outputs]
    read_spef -corner $corner $::env(LIB_SPEF)
    foreach port [all_outputs] {
        foreach edge {rise fall} {
            set path [lindex [find_timing_paths -path_delay max -${edge}_to $port -group_path_count 1] 0]
            if {$path ne ""} {
                set arrival [get_property [lindex [get_property $path points] end] arrival]
                dict set arrivals "[get_full_name $port] $edge" $load [format %.5f $arrival]
            }
        }
    }
}

set lines {}
set pin ""
set table ""
set rewritten 0
foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set table ""
    } elseif {[regexp {^\s*cell_(rise|fall)\(template_1\)} $line -> edge]} {
        set table $edge
    } elseif {$table ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
        set key "$pin $table"
        if {![dict exists $arrivals $key] || ![dict exists $indices $key]} {
            error "views_liberty.tcl: $pin has a $table table but no timed path"
        }
        set values {}
        foreach load [dict get $indices $key] {
            lappend values [dict get $arrivals $key $load]
        }
        set line "${indent}values(\"[join $values ,]\");"
        set table ""
        incr rewritten
    }
    lappend lines $line
}
if {$rewritten != [dict size $arrivals]} {
    error "views_liberty.tcl: $rewritten tables rewritten for [dict size $arrivals] timed outputs"
}
set text [join $lines \n]
puts "views_liberty.tcl: $rewritten clock-to-output tables timed at [llength $loads] loads"

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------
# write_timing_model gives VDD and VSS as plain inputs, which a chip-level
# timer would leave unconstrained. They are rewritten as pg_pin groups with a
# voltage map at the corner's supply.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
    error "views_liberty.tcl: no nom_voltage in $::env(LIB_OUT)"
}
foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set replacement "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
    if {[regsub $pattern $text $replacement text] != 1} {
        error "views_liberty.tcl: $supply is not a plain input pin in $::env(LIB_OUT)"
    }
}
set voltage_map "  voltage_map ( VDD, $volts );\n  voltage_map ( VSS, 0.0 );\n"
if {[regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$voltage_map" text] != 1} {
    error "views_liberty.tcl: nom_voltage not found once in $::env(LIB_OUT)"
}
set out [open $::env(LIB_OUT) w]
puts -nonewline $out $text
close $out
puts "views_liberty.tcl: $corner model written, supplies as pg_pin at $volts V"
