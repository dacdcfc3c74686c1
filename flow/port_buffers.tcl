# -----------------------------------------------------------------------------
# port_buffers.tcl  Port buffers and scan pins ahead of placement repair
# -----------------------------------------------------------------------------
# The global placer pulls each output buffer towards the logic it serves, so
# some record-port output buffers stood over 1 mm from their pins and drove
# the whole wire (run 06: up to 367 fF against 300). Here every buffer that
# buffer_ports put on an output moves to the core edge beside its pin. The
# long wire then lies inside the block, where placement repair buffers it,
# and each output leaves the block through one short wire from one cell.
# Input buffers stay where the placer put them: scan_en and the resets fan
# out to every register, and their buffers belong at the centre of their
# loads (moved to the pins, scan_en missed its budget by 0.45 ns).

set block [ord::get_db_block]
set core  [$block getCoreArea]
set site_height [[lindex [$block getRows] 0] getSite]
set row_height  [$site_height getHeight]
set inset       [expr {2 * $row_height}]

proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return ""
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        return ""
    }
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]] || [$inst isFixed]} {
        return ""
    }
    return $inst
}

set moved 0
set skipped {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set inst [port_buffer $bterm]
    if {$inst eq ""} {
        lappend skipped [$bterm getName]
        continue
    }
    set pin [$bterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    # Clamp into the core, a few rows in from its edge
    set x [expr {max([$core xMin] + $inset, min($px - $w / 2, [$core xMax] - $inset - $w))}]
    set y [expr {max([$core yMin] + $inset, min($py - $h / 2, [$core yMax] - $inset - $h))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts "Output buffers: $moved moved beside their pins"
puts "Outputs without a single port buffer: [lsort $skipped]"
if {$moved == 0} {
    error "port_buffers.tcl: no output buffer found"
}

# -----------------------------------------------------------------------------
# Scan pins
# -----------------------------------------------------------------------------
# Both modes hold scan_en and scan_mode constant, and repair leaves constant
# nets alone, so scan_en would reach all 5,664 flops from its pin unbuffered.
# Their case analysis is lifted for this session's load repair, because
# fanout, slew and capacitance are checked on every net. Later stages read
# the SDC again.
unset_case_analysis [get_ports {scan_en scan_mode}]
