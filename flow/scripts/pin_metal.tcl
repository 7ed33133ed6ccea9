# PIN METAL
# The detailed router ends a port's wire where it first reaches the pin
# shape, so the rest of the shape, up to the die edge, was no drawn metal in
# the GDS: the abstract acceptance on release-1's layout found 366 of the
# top's pins drawn only in part, where the chip's wire lands at the die edge.
# Each signal port's pin shapes are drawn here as a path of the net's own
# routed wire, before the final database, its DEF and the GDS are written.
# f142e09 drew them as special wires of the signal nets, which the DEF
# writer leaves out (only VDD and VSS reach SPECIALNETS): top-r14's GDS still
# had the 366 pins drawn in part. A port without a net or a pin shape, or a
# pin shape that is not one wire wide, stops the stage.
set pin_metal_block [ord::get_db_block]
set pin_metal_count 0
set pin_metal_encoder [odb::dbWireEncoder]
foreach bterm [$pin_metal_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "pin_metal: port [$bterm getName] has no net"
  }
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set width [$layer getWidth]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      # A path along the shape's long side; its ends extend by half the
      # width, so the path covers the shape exactly.
      if {$x1 - $x0 >= $y1 - $y0} {
        set across [expr {$y1 - $y0}]
        set points [list [expr {$x0 + $width / 2}] [expr {($y0 + $y1) / 2}] [expr {$x1 - $width / 2}] [expr {($y0 + $y1) / 2}]]
      } else {
        set across [expr {$x1 - $x0}]
        set points [list [expr {($x0 + $x1) / 2}] [expr {$y0 + $width / 2}] [expr {($x0 + $x1) / 2}] [expr {$y1 - $width / 2}]]
      }
      if {$across != $width} {
        error "pin_metal: port [$bterm getName] has a pin shape [expr {double($across) / [[ord::get_db_tech] getDbUnitsPerMicron]}] um across on [$layer getName], not its wire width"
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        $pin_metal_encoder begin [odb::dbWire_create $net]
      } else {
        $pin_metal_encoder append $wire
      }
      $pin_metal_encoder newPath $layer ROUTED
      $pin_metal_encoder addPoint {*}[lrange $points 0 1]
      $pin_metal_encoder addPoint {*}[lrange $points 2 3]
      $pin_metal_encoder end
      incr shapes
    }
  }
  if {$shapes == 0} {
    error "pin_metal: port [$bterm getName] has no pin shape"
  }
  incr pin_metal_count $shapes
}
puts "pin_metal: $pin_metal_count pin shapes of [llength [$pin_metal_block getBTerms]] ports drawn as metal"
