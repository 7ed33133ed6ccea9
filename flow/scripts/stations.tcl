# Repeater stations on the buses between the centre and the tiles. Every net
# that reaches a tile pin gets a buffer in each channel that it crosses, so
# that no stage drives more than one tile's width of M6 and one tile's pins.
# The stations are placed before global placement and stay fixed, so the
# placer pulls the bus registers to the channel at the centre's edge.
#
# Along a channel, the wires of each half and edge keep the order of their
# pins: those whose pins lie nearest the centre run closest to the tile edge,
# one wire every 0.135 um of height (two stations a row), so that the buses
# spread over the M6 tracks instead of crowding the band at the pin edge.
source [file join [file dirname [info script]] top_plan.tcl]
set plan [top_plan]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set core [$block getCoreArea]
set core_south [expr {double([$core yMin]) / $units}]
set core_north [expr {double([$core yMax]) / $units}]
set tile_width [dict get $plan tile_width]
set centre_west [dict get $plan centre_west]
set centre_east [dict get $plan centre_east]

# CHANNELS
# Middle x of each channel, west to east, and the centre's middle for nets
# that cross the whole centre.
set channels [list [expr {([dict get $plan strip_east] + [dict get $plan tile_0]) / 2}]]
foreach index {0 1 2} {
  lappend channels [expr {([dict get $plan tile_$index] + $tile_width + [dict get $plan tile_[expr {$index + 1}]]) / 2}]
}
lappend channels [expr {([dict get $plan tile_3] + $tile_width + $centre_west) / 2}]
lappend channels [expr {($centre_west + $centre_east) / 2}]
lappend channels [expr {($centre_east + [dict get $plan tile_4]) / 2}]
foreach index {4 5 6} {
  lappend channels [expr {([dict get $plan tile_$index] + $tile_width + [dict get $plan tile_[expr {$index + 1}]]) / 2}]
}

# ROWS
# Orientation of each row, and the tap and end cells already in it.
set row_orient [dict create]
set row_cells [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  dict set row_cells [[$row getBBox] yMin] {}
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[dict exists $row_cells [$box yMin]]} {
      dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# NETS
# A net qualifies if it reaches a tile pin other than the clock. Top cells are
# not placed yet, so they count as one end at the centre's near edge. The
# clock, nets with many top loads (scan_en) and nets with a port (the chains'
# scan inputs, timed only in shift) are left to the tree and to repair.
set jobs {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set tile_pins {}
  set cells 0
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "vps_tile"} {
      if {[[$iterm getMTerm] getName] eq "clk"} {
        set tile_pins {}
        break
      }
      lappend tile_pins $iterm
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    } else {
      incr cells
    }
  }
  if {![llength $tile_pins] || $cells > 16} {
    continue
  }
  set xs {}
  foreach iterm $tile_pins {
    lappend xs [lindex [pin_xy $iterm] 0]
  }
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  if {[llength [$net getBTerms]]} {
    continue
  }
  if {$middle < $centre_west} {
    set home $centre_west
  } elseif {$middle > $centre_east} {
    set home $centre_east
  } else {
    set home [expr {($centre_west + $centre_east) / 2}]
  }
  set has_home [expr {$cells > 0}]
  set source [expr {$driver ne "" ? [lindex [pin_xy $driver] 0] : $home}]
  lappend jobs [dict create net $net tile_pins $tile_pins driver $driver home $home has_home $has_home source $source]
}

# ORDER OF THE WIRES
# Per half and edge, the wires whose pins lie nearest the centre come first.
# A wire's side and distance are taken from the tile pin nearest the centre.
set groups [dict create]
foreach job $jobs {
  set best ""
  foreach iterm [dict get $job tile_pins] {
    lassign [pin_xy $iterm] x y
    set distance [expr {min(abs($x - $centre_west), abs($x - $centre_east))}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  lassign $best distance x y
  set half [expr {$x < $centre_west ? "west" : "east"}]
  set side [expr {$y > ($core_south + $core_north) / 2 ? "north" : "south"}]
  dict lappend groups $half/$side [list $distance [[dict get $job net] getName] $job]
}
set ranked {}
dict for {group members} $groups {
  set rank 0
  foreach member [lsort -real -index 0 $members] {
    lappend ranked [list [lindex $member 2] [lindex [split $group /] 1] $rank]
    incr rank
  }
  puts [format "stations: %-10s %4d wires" $group [llength $members]]
}

# STATIONS
# Along the walk from the source to each end, every channel strictly between
# them gets one buffer. An end hangs on the last buffer before it.
set row_height 0.27
set site 0.054
set width [microns [$master getWidth]]
set count 0
set serial 0
set taken_places [dict create]
foreach entry $ranked {
  lassign $entry job side rank
  set net [dict get $job net]
  set source [dict get $job source]
  set ends {}
  foreach iterm [dict get $job tile_pins] {
    if {$iterm ne [dict get $job driver]} {
      lappend ends [list [lindex [pin_xy $iterm] 0] $iterm]
    }
  }
  if {[dict get $job driver] ne "" && [dict get $job has_home]} {
    lappend ends [list [dict get $job home] home]
  }
  foreach direction {-1 1} {
    set walk {}
    foreach x $channels {
      if {($x - $source) * $direction > 0} {
        lappend walk $x
      }
    }
    set walk [lsort -real [expr {$direction > 0 ? "-increasing" : "-decreasing"}] $walk]
    set feed $net
    set home_net $net
    foreach x $walk {
      set beyond {}
      foreach end $ends {
        if {([lindex $end 0] - $x) * $direction > 0} {
          lappend beyond $end
        }
      }
      if {![llength $beyond]} {
        break
      }
      # A wire of the other half crossing the same channel (the east chains'
      # scan inputs) may find its place taken: it moves one place inward.
      set place $rank
      while {[dict exists $taken_places $x/$side/$place]} {
        incr place
      }
      dict set taken_places $x/$side/$place 1
      set row [expr {$place / 2}]
      set slot [expr {$place % 2}]
      if {$side eq "north"} {
        set y [expr {$core_north - ($row + 1) * $row_height}]
      } else {
        set y [expr {$core_south + $row * $row_height}]
      }
      set y_dbu [expr {round($y * $units)}]
      if {![dict exists $row_orient $y_dbu]} {
        error "stations: no row at y $y for [$net getName]"
      }
      set left [expr {floor(($x - $width - 0.027 + $slot * ($width + $site)) / $site) * $site}]
      set left_dbu [expr {round($left * $units)}]
      foreach taken [dict get $row_cells $y_dbu] {
        if {[lindex $taken 0] < $left_dbu + round($width * $units) && [lindex $taken 1] > $left_dbu} {
          error "stations: [$net getName] at $left $y overlaps [lindex $taken 2]"
        }
      }
      set buffer [odb::dbInst_create $block $master station_$serial]
      $buffer setOrient [dict get $row_orient $y_dbu]
      $buffer setLocation $left_dbu $y_dbu
      $buffer setPlacementStatus FIRM
      set output [odb::dbNet_create $block station_net_$serial]
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $output
      foreach end $beyond {
        set iterm [lindex $end 1]
        if {$iterm ne "home"} {
          $iterm disconnect
          $iterm connect $output
          continue
        }
        foreach other [$home_net getITerms] {
          set inst [$other getInst]
          if {[[$inst getMaster] getName] ne "vps_tile" && ![string match station_* [$inst getName]] \
              && ![$other isOutputSignal]} {
            $other disconnect
            $other connect $output
          }
        }
        set home_net $output
      }
      $buffer setDoNotTouch 1
      set feed $output
      incr serial
      incr count
    }
  }
}
# The nets into the stations are kept as they are. The placer's timing
# repair stops (RSZ-3006) where it would buffer a net whose load is a
# dont_touch station.
foreach inst [$block getInsts] {
  if {[string match station_* [$inst getName]]} {
    [[$inst findITerm A] getNet] setDoNotTouch 1
  }
}
puts "stations: $count buffers on [llength $ranked] nets"

# The link registers between the strip and the centre (link_anchor.tcl).
source [file join [file dirname [info script]] link_anchor.tcl]
