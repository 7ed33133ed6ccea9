# Bad input for flow/scripts/slice_report.tcl: the tile's placed database with
# its first sliced register moved to the core's far corner from its slice.
# The report must stop on it.
source [file join $::env(SLICE_SCRIPTS) slice_plan.tcl]
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [slice_plan] inst rect
lassign $rect x1 y1 x2 y2
set x [expr {$x1 - [$core xMin] > [$core xMax] - $x2 ? [$core xMin] : [$core xMax] - [[$inst getMaster] getWidth]}]
set y [expr {$y1 - [$core yMin] > [$core yMax] - $y2 ? [$core yMin] : [$core yMax] - [[$inst getMaster] getHeight]}]
$inst setPlacementStatus PLACED
$inst setLocation $x $y
puts "case: [$inst getName] moved to ($x, $y), its slice is ($x1 $y1 $x2 $y2)"
write_db $::env(CASE_OUT)
