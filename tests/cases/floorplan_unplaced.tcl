# Bad input for scripts/check_floorplan.tcl: the tile's placed database with
# its first standard cell unplaced.
# The check must report it.
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    $inst setPlacementStatus NONE
    puts "case: [$inst getName] unplaced"
    break
  }
}
write_db $::env(CASE_OUT)
