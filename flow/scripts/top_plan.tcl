# Floorplan of the top in um: tiles 0-3 east of the control strip, tiles 4-7
# against the east edge of the core, channels of TOP_CHANNEL, the centre in
# between.
# Positions snap to 0.432 um, the common grid of the sites and the M5 tracks,
# and to 2.16 um in y, the common grid of the rows and the M4 tracks.
proc snap {value grid {direction up}} {
  set steps [expr {$value / $grid}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {round($steps * $grid * 1000) / 1000.0}]
}

proc top_plan {} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_west [expr {double([$core xMin]) / $units}]
  set core_east [expr {double([$core xMax]) / $units}]
  set core_south [expr {double([$core yMin]) / $units}]
  set tile [[ord::get_db] findMaster vps_tile]
  if {$tile eq "NULL"} {
    error "top_plan: no vps_tile abstract loaded"
  }
  set tile_width [expr {double([$tile getWidth]) / $units}]
  set strip 8.0
  set channel $::env(TOP_CHANNEL)

  set plan [dict create strip_east [expr {$core_west + $strip}] tile_width $tile_width]
  set x [expr {$core_west + $strip}]
  foreach index {0 1 2 3} {
    set left [snap [expr {$x + $channel}] 0.432]
    dict set plan tile_$index $left
    set x [expr {$left + $tile_width}]
  }
  dict set plan centre_west [expr {$x + $channel}]
  set x $core_east
  foreach index {7 6 5 4} {
    set left [snap [expr {$x - $tile_width}] 0.432 down]
    dict set plan tile_$index $left
    set x [expr {$left - $channel}]
  }
  dict set plan centre_east $x
  dict set plan tile_y [snap $core_south 2.16]
  if {[dict get $plan centre_east] - [dict get $plan centre_west] < 120.0} {
    error "top_plan: centre only [expr {[dict get $plan centre_east] - [dict get $plan centre_west]}] um wide"
  }
  return $plan
}
