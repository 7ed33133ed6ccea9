# Congestion map of a global route, from the route guides stored in the
# database (GRT_ODB), written as CSV (GRT_MAP_CSV) for scripts/grt_map.py.
# For each bin of GRT_MAP_BIN um and each routing layer: the guides' length
# along the layer's direction inside the bin (demand, um) and the tracks the
# layer has there times the bin's length (supply, um), less the routing
# obstructions of the macros (the tiles' M1 to M5, the SRAMs' M1 to M4) and
# less the flow's layer adjustments (top_grt.tcl). Supply and power straps
# are not subtracted, so the ratio reads low where straps run. This is the
# project's own reading of the guides, not the router's congestion figure.
read_db $::env(GRT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set bin [expr {round($::env(GRT_MAP_BIN) * $units)}]
set die [$block getDieArea]
set nx [expr {int(ceil(double([$die xMax]) / $bin))}]
set ny [expr {int(ceil(double([$die yMax]) / $bin))}]
set adjust [dict create M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0 M7 0.15]
set layers {M2 M3 M4 M5 M6 M7}
set demand [dict create]
set guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    incr guides
    set layer [[$guide getLayer] getName]
    if {[lsearch -exact $layers $layer] < 0} {
      continue
    }
    set box [$guide getBox]
    set horizontal [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL"}]
    # the guide's run along the layer, spread over the bins it crosses
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$horizontal} {
      set lo [$box xMin]; set hi [$box xMax]; set row [expr {$y / $bin}]
    } else {
      set lo [$box yMin]; set hi [$box yMax]; set col [expr {$x / $bin}]
    }
    for {set b [expr {$lo / $bin}]} {$b * $bin < $hi} {incr b} {
      set a [expr {max($lo, $b * $bin)}]
      set e [expr {min($hi, ($b + 1) * $bin)}]
      if {$e <= $a} { continue }
      set key [expr {$horizontal ? "$layer,$b,$row" : "$layer,$col,$b"}]
      dict incr demand $key [expr {$e - $a}]
    }
  }
}
if {$guides == 0} {
  error "grt_map: $::env(GRT_ODB) holds no route guides"
}
# obstructions: macro boxes and the layers they block
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set name [$master getName]
  set top [expr {$name eq "vps_tile" ? 5 : 4}]
  lappend blocked [list [$inst getBBox] $top]
}
set out [open $::env(GRT_MAP_CSV) w]
puts $out "layer,col,row,x_um,y_um,demand_um,supply_um"
foreach layer $layers {
  set level [string range $layer 1 end]
  set pitch [expr {double([[$tech findLayer $layer] getPitch]) / $units}]
  for {set col 0} {$col < $nx} {incr col} {
    for {set row 0} {$row < $ny} {incr row} {
      set x0 [expr {$col * $bin}]; set x1 [expr {min([$die xMax], ($col + 1) * $bin)}]
      set y0 [expr {$row * $bin}]; set y1 [expr {min([$die yMax], ($row + 1) * $bin)}]
      set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
      set free $area
      foreach entry $blocked {
        lassign $entry box top
        if {$level > $top} { continue }
        set ox [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set oy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$ox > 0 && $oy > 0} { set free [expr {$free - double($ox) * $oy}] }
      }
      # tracks across the bin times its length = free area / pitch
      set supply [expr {max(0.0, $free) / $units / $units / $pitch * (1 - [dict get $adjust $layer])}]
      set d 0
      if {[dict exists $demand $layer,$col,$row]} { set d [expr {double([dict get $demand $layer,$col,$row]) / $units}] }
      puts $out [format "%s,%d,%d,%.2f,%.2f,%.1f,%.1f" $layer $col $row [expr {double($x0) / $units}] [expr {double($y0) / $units}] $d $supply]
    }
  }
}
close $out
puts "grt_map: $guides guides, $nx x $ny bins of $::env(GRT_MAP_BIN) um"
