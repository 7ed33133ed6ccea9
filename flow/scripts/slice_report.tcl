# SLICE REPORT
# Counts the sliced registers of each unit inside and outside their slices and
# stops the flow if any has left its slice or was never placed in one.
source [file join [file dirname [info script]] slice_plan.tcl]
set inside [dict create]
set outside {}
foreach {inst rect} [slice_plan] {
  lassign $rect x1 y1 x2 y2
  set box [$inst getBBox]
  set unit [lindex [split [$inst getName] .] 0]
  if {[$inst getPlacementStatus] ne "NONE" && [$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
    dict incr inside $unit
  } else {
    lappend outside [$inst getName]
  }
}
dict for {unit count} $inside {
  puts [format "slice_report: %-16s %5d registers inside their slices" $unit $count]
}
if {[llength $outside]} {
  puts "slice_report: [llength $outside] registers outside their slices: [join [lrange $outside 0 9] {, }]"
  error "slice_report: [llength $outside] registers outside their slices"
}
if {![dict size $inside]} {
  error "slice_report: no sliced registers found"
}
