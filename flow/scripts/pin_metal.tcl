# PIN METAL
# The detailed router ends a port's wire where it first reaches the pin
# shape, so the rest of the shape, up to the die edge, was no drawn metal in
# the GDS: the abstract acceptance on release-1's layout found 366 of the
# top's pins drawn only in part, where the chip's wire lands at the die edge.
# Each signal port's pin shapes are drawn here as a special wire of its own
# net, before the final database, its DEF and the GDS are written. A port
# without a net or a pin shape stops the stage.
set pin_metal_block [ord::get_db_block]
set pin_metal_count 0
foreach bterm [$pin_metal_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "pin_metal: port [$bterm getName] has no net"
  }
  set shapes 0
  set swire [odb::dbSWire_create $net ROUTED]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      incr shapes
    }
  }
  if {$shapes == 0} {
    error "pin_metal: port [$bterm getName] has no pin shape"
  }
  incr pin_metal_count $shapes
}
puts "pin_metal: $pin_metal_count pin shapes of [llength [$pin_metal_block getBTerms]] ports drawn as metal"
