source [file join [file dirname [info script]] top_plan.tcl]
set plan [top_plan]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Places inst with its lower-left corner at (x, y) um.
proc place_fixed {inst x y {orient R0}} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  set box [$inst getBBox]
  if {[$box xMin] != round($x * $units) || [$box yMin] != round($y * $units)} {
    error "top_macros: [$inst getName] placed at [$box xMin] [$box yMin], not at $x $y"
  }
  $inst setPlacementStatus FIRM
}

# Finds exactly one instance of master whose name starts with the prefix.
proc find_macro {master prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $prefix* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "top_macros: [llength $found] instances of $master named $prefix*"
  }
  return [lindex $found 0]
}

# TILES
foreach index {0 1 2 3 4 5 6 7} {
  place_fixed [find_macro vps_tile u_tile_$index] [dict get $plan tile_$index] [dict get $plan tile_y]
}

# SRAM COLUMNS
# Five columns hang from the north edge of the core, so that the south band
# of the centre, where the residual and visibility buses of all eight tiles
# come in (their pins are on the tiles' south edges) and the residual
# collector sums them, is free of SRAMs over its whole width. In top-r8 the
# columns stood on the south edge: about 1,000 nets had to cross the middle
# column on M6 below the SRAMs' tops, and the detailed route stalled there
# with M6 shorts. Placed and globally routed with the columns hung from the
# north (scratch runs of this script), the nets that must cross a column fell
# from 750 to 890 a column to 340 to 450, and the worst M6 bin of the centre
# from 0.80 to 0.69 (runs/top_r10.rst).
#
# West to east: the staging column (residual under visibility) mirrored (MY,
# pins on its east edge) against the centre's west edge, then the four table
# columns as a block in the middle of what is left. The sequencer alone reads
# the tables and answers both feeders, so the tables face each other in pairs
# across two channels of CHANNEL um: baseline bank 0 (MY) and bank 1 (R0),
# then the gain banks (MY) and the source list (R0). Bank 1 and the gain
# banks stand back to back, BACK um apart. Each entry: orientation, the space
# west of it (west: against the centre's edge; block: the block's start),
# and its macros south first.
set channel 14.0
set back 0.864
# Stacked SRAMs stand STACK_GAP um apart. Abutted, the wires to the lowest
# pin of the upper macro ran 24 nm above the lower macro's M4 obstruction,
# and the detailed route of top-r10 ended with those two M4 spacing faults
# (u_vis_stage over u_res_stage, u_gain_tab_1 over u_gain_tab_0). The rows
# in the gap are cut with the SRAMs' own.
set stack_gap 2.16
set columns [list \
  [list MY west {fakeram_256x64 u_res_stage fakeram_256x64 u_vis_stage}] \
  [list MY block {fakeram_256x128 u_bl_tab_0}] \
  [list R0 $channel {fakeram_256x128 u_bl_tab_1}] \
  [list MY $back {fakeram_256x64 u_gain_tab_0 fakeram_256x64 u_gain_tab_1}] \
  [list R0 $channel {fakeram_256x128 u_src_list}]]
set core [$block getCoreArea]
set core_north [expr {double([$core yMax]) / $units}]
set centre_west [dict get $plan centre_west]
set centre_east [dict get $plan centre_east]
proc master_size {master} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set m [[ord::get_db] findMaster $master]
  return [list [expr {double([$m getWidth]) / $units}] [expr {double([$m getHeight]) / $units}]]
}
# the block's width: its columns and the spaces between them
set block_width 0.0
set west_width 0.0
foreach column $columns {
  lassign $column orient space macros
  set width [lindex [master_size [lindex $macros 0]] 0]
  if {$space eq "west"} {
    set west_width $width
  } elseif {$space eq "block"} {
    set block_width [expr {$block_width + $width}]
  } else {
    set block_width [expr {$block_width + $space + $width}]
  }
}
set west_x [snap [expr {$centre_west + 0.5}] 0.432 down]
set free [expr {$centre_east - ($west_x + $west_width) - $block_width}]
if {$free < 40.0} {
  error "top_macros: only $free um of the centre left beside the SRAM block"
}
set x [expr {$west_x + $west_width + $free / 2}]
foreach column $columns {
  lassign $column orient space macros
  set height [expr {-$stack_gap}]
  foreach {master prefix} $macros {
    set height [expr {$height + [lindex [master_size $master] 1] + $stack_gap}]
  }
  set y [snap [expr {$core_north - $height}] 2.16 down]
  if {$space eq "west"} {
    set left $west_x
  } else {
    if {$space ne "block"} {
      set x [expr {$x + $space}]
    }
    set left [snap $x 0.432 down]
  }
  foreach {master prefix} $macros {
    set inst [find_macro $master $prefix]
    place_fixed $inst $left $y $orient
    puts [format "top_macros: %s %s at %.3f %.3f" [$inst getName] $orient $left $y]
    set y [expr {$y + [lindex [master_size $master] 1] + $stack_gap}]
  }
  if {$space ne "west"} {
    set x [expr {$left + [lindex [master_size [lindex $macros 0]] 0]}]
  }
}

# PIN ACCESS
# Every signal pin of an SRAM is a 24 nm square on M4 at its west edge, one
# every 0.288 um, inside an M4 obstruction that covers the whole macro. With
# cells placed against that edge, the detailed route of top-r5 left M4
# spacing faults between the obstruction and wires ending 71 nm from it, at
# the pins of u_bl_tab_0, u_gain_tab_0, u_src_list and u_res_stage. The rows
# stop 1.296 um (three times the 0.432 um grid) west of each SRAM, which
# leaves the router room to reach the pins on M4 from the west. The rows are
# cut here, ahead of the tap cells, so that the end caps sit at the new ends.
# A mirrored SRAM (MY) has its pins on its east edge, and the rows stop east
# of it. On the other side the rows stop 0.432 um off the SRAM: in top-r8,
# wires to cells against the gain SRAM's east edge broke M4 spacing to its
# obstruction and to its M4 supply pins, which end 48 nm inside the edge.
set access [expr {round(1.296 * $units)}]
set clear [expr {round(0.432 * $units)}]
set gap [expr {round($stack_gap * $units)}]
set strips {}
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      lappend strips [list [expr {[$box xMin] - $clear}] [expr {[$box xMax] + $access}] [expr {[$box yMin] - $gap}] [expr {[$box yMax] + $gap}]]
    } else {
      lappend strips [list [expr {[$box xMin] - $access}] [expr {[$box xMax] + $clear}] [expr {[$box yMin] - $gap}] [expr {[$box yMax] + $gap}]]
    }
  }
}
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  set site_width [[$row getSite] getWidth]
  set origin [$box xMin]
  foreach strip $strips {
    lassign $strip x0 x1 y0 y1
    # Out to the row's site grid: a mirrored SRAM's east edge lies off it.
    set x0 [expr {$origin + int(floor(double($x0 - $origin) / $site_width)) * $site_width}]
    set x1 [expr {$origin + int(ceil(double($x1 - $origin) / $site_width)) * $site_width}]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece a b
      if {$b <= $x0 || $a >= $x1} {
        lappend kept $piece
        continue
      }
      if {$a < $x0} { lappend kept [list $a $x0] }
      if {$b > $x1} { lappend kept [list $x1 $b] }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
    continue
  }
  set site [$row getSite]
  set width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece a b
    set sites [expr {($b - $a) / $width}]
    if {$sites * $width != $b - $a} {
      error "top_macros: row $name cut off the site grid at $a $b"
    }
    # A piece under 2 um between two SRAMs would hold two end caps on top
    # of each other (DPL-0033 in a scratch run with SRAMs 1 um apart).
    if {$sites * $width >= 2 * $units} {
      odb::dbRow_create $block ${name}_$index $site $a $y $orient HORIZONTAL $sites $width
      incr index
    }
  }
  incr cut
}
if {$cut == 0} {
  error "top_macros: no row was cut west of the SRAMs"
}
puts "top_macros: $cut rows cut [expr {double($access) / $units}] um beside the pins of [llength $strips] SRAMs"
