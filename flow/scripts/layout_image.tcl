read_db $::env(ODB)
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.2}]
# GRID=0 drops the supply wires from the loaded copy, so that the cells show.
if {[info exists ::env(GRID)] && !$::env(GRID)} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
    }
  }
}
set area {}
if {[info exists ::env(AREA)]} {
  set area [list -area $::env(AREA)]
}
save_image -resolution $resolution {*}$area $::env(IMAGE)
