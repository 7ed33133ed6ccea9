source [file join [file dirname [info script]] stations.tcl]

# TABLE STREAM PORT REGISTER
# tab_open samples s_tab_tvalid and feeds the link to the control strip. Left
# free it followed its loads into the strip, 460 um from its pin (-138.5 ps at
# placement in top-s1, -11.5 ps after repair in release-1). It is fixed at the
# free site nearest its pin. A fence over the table loader's registers
# instead made global placement diverge (HPWL from 0.7 to 22 m, top-s1).
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin [$block findBTerm s_tab_tvalid]
set site [expr {round(0.054 * $units)}]
set pin_x [expr {([[$pin getBBox] xMin] / $site) * $site}]

# The row site nearest the pin (the SRAM columns stand on the south edge),
# and the first free site from there.
set found 0
foreach inst [$block getInsts] {
  if {![string match {u_table_load.tab_open$*} [$inst getName]]} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($pin_x, [$box xMin]), [$box xMax] - $width)}]
    set distance [expr {abs($row_x - $pin_x) + [$box yMin] - [$core yMin]}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
      set best_x [expr {([$box xMin] + (($row_x - [$box xMin]) / $site) * $site)}]
    }
  }
  if {$best eq ""} {
    error "top_pre_place: no row near s_tab_tvalid"
  }
  set y [[$best getBBox] yMin]
  set x $best_x
  foreach other [$block getInsts] {
    if {[$other isPlaced] && [[$other getBBox] yMin] == $y && [[$other getBBox] xMax] > $x && [[$other getBBox] xMin] < $x + $width} {
      set x [expr {(([[$other getBBox] xMax] + $site - 1) / $site) * $site}]
    }
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "top_pre_place: [$inst getName] fixed at [expr {double($x) / $units}] [expr {double($y) / $units}]"
  incr found
}
if {$found != 1} {
  error "top_pre_place: $found tab_open registers"
}
