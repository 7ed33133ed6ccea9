# Spreads the named ports evenly along one die edge between from and to (um),
# each on the track of its layer nearest its slot, in the order given (west
# to east, or south to north).
proc place_edge {names side layer from to} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set die [$block getDieArea]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([$tech_layer getWidth]) / $units}]
  set length 0.288
  if {$side in {north south}} {
    set tracks [lsort -integer -unique [$grid getGridX]]
    set size [list $width $length]
  } else {
    set tracks [lsort -integer -unique [$grid getGridY]]
    set size [list $length $width]
  }
  set count [llength $names]
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "place_edge: no port $name"
    }
    set slot [expr {($from + ($to - $from) * ($index + 0.5) / $count) * $units}]
    set best [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $slot) < abs($best - $slot)} {
        set best $track
      }
    }
    set along [expr {double($best) / $units}]
    switch $side {
      north { set location [list $along [expr {([$die yMax] - $length * $units / 2) / $units}]] }
      south { set location [list $along [expr {([$die yMin] + $length * $units / 2) / $units}]] }
      west  { set location [list [expr {([$die xMin] + $length * $units / 2) / $units}] $along] }
      east  { set location [list [expr {([$die xMax] - $length * $units / 2) / $units}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# Every signal port must have been placed, or the flow would place the rest freely.
proc check_ports_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      error "port [$bterm getName] has no place"
    }
  }
}

# Expands a bus into its bit names, LSB first.
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names $name\[$bit\]
  }
  return $names
}
