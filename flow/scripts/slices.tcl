# SLICES
# The sliced registers are placed and fixed in their slices before global
# placement, which then places the logic around them. The rows that a slice
# needs are spread evenly over its band, to leave room for that logic.
source [file join [file dirname [info script]] slice_plan.tcl]
set block [ord::get_db_block]
set plan [slice_plan]

# Fixed cells (taps and end caps) block their sites.
set blocked [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Returns the first free site at or after x for a cell of the given width, or -1.
proc free_site {intervals x width limit origin site} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach interval $intervals {
      lassign $interval left right
      if {$x < $right && $x + $width > $left} {
        set x [expr {$origin + (($right - $origin + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
  }
  return [expr {$x + $width <= $limit ? $x : -1}]
}

set slices [dict create]
foreach {inst rect} $plan {
  dict lappend slices $rect $inst
}

set placed 0
dict for {rect members} $slices {
  lassign $rect x1 y1 x2 y2
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 && [$box yMax] <= $y2} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set cell [[lindex $members 0] getMaster]
  set per_row [expr {max(1, ($x2 - $x1) / [$cell getWidth] - 1)}]
  set needed [expr {([llength $members] + $per_row - 1) / $per_row}]
  set step [expr {max(1, [llength $rows] / max(1, $needed))}]
  set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]

  set index 0
  set offset 0
  while {$index < [llength $members]} {
    if {$offset >= $step} {
      error "slices: no room for the [llength $members] registers of slice $rect"
    }
    for {set r $offset} {$r < [llength $rows] && $index < [llength $members]} {incr r $step} {
      lassign [lindex $rows $r] y row
      set site [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set x [expr {$origin + (($x1 - $origin + $site - 1) / $site) * $site}]
      while {$index < [llength $members]} {
        set inst [lindex $members $index]
        set width [[$inst getMaster] getWidth]
        set x [free_site [expr {[dict exists $blocked $y] ? [dict get $blocked $y] : {}}] $x $width $x2 $origin $site]
        if {$x < 0} {
          break
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend blocked $y [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
        incr index
        incr placed
      }
    }
    incr offset
  }
}
puts "slices: $placed registers fixed in [dict size $slices] slices"
