# -----------------------------------------------------------------------------
# die_size.tcl  Outline that the synthesized cell area gives
# -----------------------------------------------------------------------------

read_db $::env(SYNTH_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

set utilization 0.52
set aspect      1.4
set margin      10.0
set row_margin  11.34
set row_height  3.78
set site_width  0.48

# -----------------------------------------------------------------------------
# Measured area
# -----------------------------------------------------------------------------
# Buffers from ABC are removed at the floorplan, and every flop becomes its
# scan twin there, so both are counted as they will stand.
proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[string match sg13g2_buf_* $name]} {
        continue
    }
    set twin [$db findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
    if {$twin ne "NULL" && $twin ne $master} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cell_count
}

# -----------------------------------------------------------------------------
# Core and die
# -----------------------------------------------------------------------------
# The derivation that fixed the outline at RTL freeze. The die, core plus
# margin, is 1.4 times as wide as it is high. The core corners fall on the
# site grid, three rows in from the die edge. The floorplan takes the fixed
# outline of flow/config.mk, and the log shows both.
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {(-0.8 * $row_margin + sqrt(0.64 * $row_margin * $row_margin + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_height  [expr {$core_height + 2.0 * $row_margin}]
set die_width   [expr {round($aspect * $die_height * 100.0) / 100.0}]
set core_width  [expr {floor(($die_width - 2.0 * $margin) / $site_width) * $site_width}]
set core_left   [expr {floor(($die_width - $core_width) / 2.0 / $site_width) * $site_width}]

set die  [format "0 0 %.3f %.3f" $die_width $die_height]
set core [format "%.3f %.3f %.3f %.3f" $core_left $row_margin \
    [expr {$core_left + $core_width}] [expr {$row_margin + $core_height}]]

puts [format "Cells %d, cell area %.0f um2, macro area %.0f um2" $cell_count $cell_area $macro_area]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

puts "Derived die  $die"
puts "Derived core $core"
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(DIE_AREA|CORE_AREA)\s*=\s*(.*)$} $line -> name value]} {
        puts [format "Fixed %-9s %s" $name $value]
    }
}
close $config
