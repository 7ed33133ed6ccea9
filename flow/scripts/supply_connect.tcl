# SUPPLIES
# Joins every cell's supply pins to VDD and VSS. global_connect skips
# dont_touch instances (ODB-0383), among them the 2,532 repeater stations
# (stations.tcl), whose VDD and VSS pins were left on no net in every database
# of top-r10 up to its global route (scripts/check_floorplan.tcl). Those pins
# are joined here by their type, with the instance's dont_touch kept.
global_connect
set supply_block [ord::get_db_block]
set supply_nets [dict create POWER [$supply_block findNet VDD] GROUND [$supply_block findNet VSS]]
foreach {type net} $supply_nets {
  if {$net eq "NULL"} {
    error "supply_connect: no [expr {$type eq "POWER" ? "VDD" : "VSS"}] net"
  }
}
set supply_joined 0
foreach inst [$supply_block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      $inst setDoNotTouch 0
      $iterm connect [dict get $supply_nets $type]
      $inst setDoNotTouch 1
      incr supply_joined
    }
  }
}
puts "supply_connect: $supply_joined supply pins of dont_touch cells joined"
