# Bad input for scripts/check_floorplan.tcl: the top's placed database with
# one mirrored SRAM turned by 180 degrees (R180), which puts its pins on the
# west edge against its back-to-back neighbour. The check must report the
# orientation.
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set turned 0
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]] && [$inst getOrient] eq "MY"} {
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus $status
    puts "case: [$inst getName] turned to R180"
    set turned 1
    break
  }
}
if {!$turned} {
  error "case: no mirrored SRAM in $::env(CASE_SOURCE)"
}
write_db $::env(CASE_OUT)
