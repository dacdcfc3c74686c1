# -----------------------------------------------------------------------------
# pin_order.tcl  Pin order view: the pins of each edge in placement order
# -----------------------------------------------------------------------------
# Run from the repository root with PIN_ODB (the final database) and PIN_CSV
# (the file to write). Each row gives the edge, the pin, its layer and its
# centre in um. Edges run west to east (north, south) or south to north
# (west, east). Generated file: do not edit.

read_db $::env(PIN_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set rows  {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box ""
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set box $shape
        }
    }
    if {$box eq ""} {
        error "pin_order.tcl: [$bterm getName] has no shape"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west  [expr {$x - [$die xMin]}] \
        east  [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] \
        north [expr {[$die yMax] - $y}]]
    set edge ""
    set nearest ""
    foreach {name distance} $distances {
        if {$nearest eq "" || $distance < $nearest} {
            set edge $name
            set nearest $distance
        }
    }
    set position [expr {$edge in {north south} ? $x : $y}]
    lappend rows [list $edge $position [$bterm getName] [[$box getTechLayer] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set out [open $::env(PIN_CSV) w]
puts $out "# Pin order of sve_top, written by scripts/pin_order.tcl from the final database"
puts $out "edge,pin,layer,x_um,y_um"
foreach edge {west north east south} {
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge position name layer x y
        puts $out [format "%s,%s,%s,%.3f,%.3f" $edge $name $layer $x $y]
    }
}
close $out
puts "pin order: [llength $rows] pins written"
