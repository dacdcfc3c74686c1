# -----------------------------------------------------------------------------
# move_surface_memory.tcl  u_surf moved 100 um west after placement
# -----------------------------------------------------------------------------

set odb_file build/flow/results/ihp-sg13g2/sve/base/3_place.odb
read_db $odb_file
set block [ord::get_db_block]

set macro [$block findInst u_surf.u_macro]
if {$macro eq "NULL"} {
    error "u_surf.u_macro not found"
}
set shift [expr {100 * [$block getDbUnitsPerMicron]}]
lassign [$macro getLocation] x y
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x - $shift}] $y
$macro setPlacementStatus $status
puts "u_surf.u_macro moved from $x to [expr {$x - $shift}] (database units)"
write_db $odb_file
