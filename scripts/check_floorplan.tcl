# INPUTS
set level $::env(LEVEL)
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/$level/results/asap7/$level/base"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set config flow/$level/config.mk
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Reads one 'export NAME = value' from the level's config.mk.
proc setting {name} {
  global config
  set file [open $config]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name\\s*:?\\??=\\s*(.*)\$" $text -> value]} {
    error "$config sets no $name"
  }
  return [string trim $value]
}

if {[catch {
  read_db $results/$stage.odb
} message]} {
  puts "check_floorplan: can't read $results/$stage.odb: $message"
  exit 1
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# CELLS AND MACROS
set cell_area 0.0
set sram_area 0.0
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq "vps_tile"} {
    lappend tiles $inst
  } elseif {[string match fakeram* [$master getName]]} {
    lappend srams $inst
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    # Filler cells take every free site after routing, so they are no part of
    # the utilization (release-1 read 100% on the routed tile with them).
    continue
  } elseif {[$master isCore] || [$master isEndCap]} {
    set cell_area [expr {$cell_area + $area}]
    if {[$inst getPlacementStatus] eq "NONE"} {
      fault "cell [$inst getName] is not placed"
    }
  }
}

# UTILIZATION
# The tile's is its cells over its core. The top's is its own cells and the
# SRAMs over the core less the tile footprints. At placement the tree, hold and
# repair are still to come, so the window lies below the target; from the
# tree on it is two points either side.
set targets {vps_tile 0.58 leman_vps 0.52}
set target [dict get $targets $level]
if {$stage in {2_floorplan 3_place}} {
  set window [list [expr {$target - 0.15}] [expr {$target + 0.03}]]
} else {
  set window [list [expr {$target - 0.02}] [expr {$target + 0.02}]]
}
set tile_area 0.0
foreach tile $tiles {
  set box [$tile getBBox]
  set tile_area [expr {$tile_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set utilization [expr {($cell_area + $sram_area) / ($core_area - $tile_area)}]
puts [format "utilization %.1f%% (window %.0f%% to %.0f%%, target %.0f%%)" \
  [expr {100 * $utilization}] [expr {100 * [lindex $window 0]}] [expr {100 * [lindex $window 1]}] [expr {100 * $target}]]
if {$utilization < [lindex $window 0] || $utilization > [lindex $window 1]} {
  fault [format "utilization %.1f%% outside its window" [expr {100 * $utilization}]]
}

# MACROS
# Every macro is fixed and inside the core, and no two overlap. The tiles are
# upright (R0). An SRAM is upright, with its pins on its west edge, or
# mirrored about its vertical axis (MY), with its pins on its east edge
# (top_macros.tcl); no other orientation puts its M4 pins on a row's side.
# No standard cell lies within the row halo of a macro.
set macros [concat $tiles $srams]
set halo_x [expr {[llength $macros] ? [setting MACRO_ROWS_HALO_X] : 0}]
set halo_y [expr {[llength $macros] ? [setting MACRO_ROWS_HALO_Y] : 0}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set allowed [expr {[lsearch -exact $srams $macro] >= 0 ? {R0 MY} : {R0}}]
  if {[$macro getOrient] ni $allowed} {
    fault "macro $name is [$macro getOrient], not [join $allowed { or }]"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] \
        && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      fault "macros $name and [$other getName] overlap"
    }
  }
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set keep_outs {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keep_outs [list [$macro getName] \
    [expr {[$box xMin] - round($halo_x * $units) + 1}] [expr {[$box yMin] - round($halo_y * $units) + 1}] \
    [expr {[$box xMax] + round($halo_x * $units) - 1}] [expr {[$box yMax] + round($halo_y * $units) - 1}]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || (![$master isCore] && ![$master isEndCap])} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      fault "cell [$inst getName] lies in the keep-out of $name"
    }
  }
}

# SUPPLIES
# Every supply pin of every instance is on VDD or VSS, and each net's grid is
# one piece that reaches every instance.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      fault "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getSWires]] || ![llength [$net getBTerms]]} {
    fault "supply $name has no grid or no pin"
  } elseif {[catch {check_power_grid -net $name} connected] || !$connected} {
    fault "supply $name has shapes or instances off its grid"
  }
}

# PINS AND LAYERS
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  lassign [pin_box $bterm] x1 y1 x2 y2
  if {$y2 == [$die yMax]} { return north }
  if {$y1 == [$die yMin]} { return south }
  if {$x1 == [$die xMin]} { return west }
  if {$x2 == [$die xMax]} { return east }
  return inside
}

set top_layer [setting MAX_ROUTING_LAYER]
set top_number [string range $top_layer 1 end]
set supply_layers {vps_tile M5 leman_vps M9}
if {$level eq "vps_tile"} {
  set sides {
    {op_* clk rst_n scan_*} north
    {res_* vis_*} south
  }
  set signal_layer M5
  if {$top_layer ne "M5"} {
    fault "the tile routes up to $top_layer, not M5"
  }
} else {
  set sides {
    {s_vis_*} north
    {m_res_* s_tab_*} south
    {*} west
  }
  set signal_layer {}
  if {$top_layer ne "M7"} {
    fault "the top routes up to $top_layer, not M7"
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [pin_box $bterm] x1 y1 x2 y2 layer
  if {$layer eq ""} {
    fault "port $name has no pin"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne [dict get $supply_layers $level]} {
      fault "supply pin $name is on $layer"
    }
    continue
  }
  if {[string range $layer 1 end] > $top_number || ($signal_layer ne "" && $layer ne $signal_layer)} {
    fault "port $name is on $layer"
  }
  foreach {patterns side} $sides {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {$matched} {
      if {[pin_side $bterm] ne $side} {
        fault "port $name is on the [pin_side $bterm] side, not $side"
      }
      break
    }
  }
}
foreach swire [concat [[$block findNet VDD] getSWires] [[$block findNet VSS] getSWires]] {
  foreach box [$swire getWires] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [string range [dict get $supply_layers $level] 1 end]} {
      fault "supply wire on [$layer getName] above the level's top supply layer"
      break
    }
  }
}

# BIT ORDER
# Data pins of the tile run west to east in bit order within each field.
proc check_order {names} {
  set block [ord::get_db_block]
  set last ""
  foreach name $names {
    set x [lindex [pin_box [$block findBTerm $name]] 0]
    if {$last ne "" && $x <= $last} {
      fault "port $name is not east of the bit below it"
    }
    set last $x
  }
}
if {$level eq "vps_tile"} {
  foreach field {0 18 36 54 72 90 108} {
    set names {}
    for {set bit 0} {$bit < 18} {incr bit} {
      lappend names op_data\[[expr {$field + $bit}]\]
    }
    check_order $names
  }
  foreach bus {vis_data res_data} {
    foreach part {0 24} {
      set names {}
      for {set bit 0} {$bit < 24} {incr bit} {
        lappend names $bus\[[expr {$part + $bit}]\]
      }
      check_order $names
    }
  }
  set die [$block getDieArea]
  foreach name {clk rst_n scan_en} {
    set x [lindex [pin_box [$block findBTerm $name]] 0]
    if {abs($x - ([$die xMin] + [$die xMax]) / 2) > [$die dx] / 6} {
      fault "port $name is not in the middle third of the north edge"
    }
  }
}

# TOP FLOORPLAN
# Tiles in one row, in index order west to east, channels of 2 to 10 um, and
# every SRAM between tiles 3 and 4 with 3 um free of macros on its pin side.
if {$level eq "leman_vps"} {
  set row {}
  foreach tile $tiles {
    regexp {u_tile_(\d+)} [$tile getName] -> index
    lappend row [list $index [$tile getLocation]]
  }
  set row [lsort -integer -index 0 $row]
  if {[llength $row] != 8} {
    fault "[llength $row] tiles, not 8"
  }
  set previous ""
  foreach entry $row {
    lassign [lindex $entry 1] x y
    if {$previous ne ""} {
      lassign $previous previous_index previous_x previous_y
      if {$y != $previous_y} {
        fault "tile $previous_index and tile [lindex $entry 0] are not in one row"
      }
      if {$previous_index != 3} {
        set tile_width [[[lindex $tiles 0] getMaster] getWidth]
        set channel [microns [expr {$x - $previous_x - $tile_width}]]
        puts [format "channel between tile %d and tile %d: %.2f um" $previous_index [lindex $entry 0] $channel]
        if {$channel < 2.0 || $channel > 10.0} {
          fault [format "channel of %.2f um between tile %d and tile %d" $channel $previous_index [lindex $entry 0]]
        }
      }
    }
    set previous [list [lindex $entry 0] $x $y]
  }
  foreach tile $tiles {
    if {[regexp {u_tile_3$} [$tile getName]]} {
      set centre_west [[$tile getBBox] xMax]
    }
    if {[regexp {u_tile_4$} [$tile getName]]} {
      set centre_east [[$tile getBBox] xMin]
    }
  }
  set centre_cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || (![$master isCore] && ![$master isEndCap]) || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $centre_west && [$box xMax] <= $centre_east} {
      set centre_cells [expr {$centre_cells + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
  }
  set centre_area [expr {[microns [expr {$centre_east - $centre_west}]] * [microns [$core dy]]}]
  puts [format "centre: %.1f um wide, cells at %.1f%% of its area outside the SRAMs" \
    [microns [expr {$centre_east - $centre_west}]] [expr {100 * $centre_cells / ($centre_area - $sram_area)}]]
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$box xMin] < $centre_west || [$box xMax] > $centre_east} {
      fault "SRAM [$sram getName] lies outside the centre"
    }
    # The pin channel is 3 um wide on the pin side: west of an upright SRAM,
    # east of a mirrored (MY) one.
    if {[$sram getOrient] eq "MY"} {
      set x1 [expr {[$box xMax] + 1}]
      set x2 [expr {[$box xMax] + 3 * $units}]
    } else {
      set x1 [expr {[$box xMin] - 3 * $units}]
      set x2 [expr {[$box xMin] - 1}]
    }
    set y1 [expr {[$box yMin] + 1}]
    set y2 [expr {[$box yMax] - 1}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box xMax] > $x1 && [$other_box xMin] < $x2 && [$other_box yMax] > $y1 && [$other_box yMin] < $y2} {
        fault "macro [$other getName] sits in the pin channel of [$sram getName]"
      }
    }
  }
  if {[llength $srams] != 7} {
    fault "[llength $srams] SRAMs, not 7"
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[k] to scan_out[k] through SI and QN, across
# buffer and inverter trees, and every flop lies on exactly one chain.

# The SI pins and ports that a net reaches through buffers and inverters.
proc chain_loads {net} {
  set flops {}
  set ports {}
  set visited [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {$master eq "vps_tile" && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
        # A hardened tile carries the chain from its scan_in[i] to its
        # scan_out[i]; the tile's own check traces the inside.
        set through [$inst findITerm "scan_out\[$bit\]"]
        if {$through ne "NULL" && [$through getNet] ne "NULL"} {
          lappend queue [$through getNet]
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    fault "register [$inst getName] ($master) has no scan"
  }
}
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= [dict size $flops]} {
    lassign [chain_loads $net] next ports
    if {[llength $next] == 0 && "scan_out\[$chain\]" in $ports} {
      set ended 1
      break
    }
    if {[llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    dict incr flops [$inst getName]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended} {
    fault "chain $chain does not reach scan_out\[$chain\] (stops after $length flops)"
  }
  puts "chain $chain: $length flops"
}
if {$chains == 0} {
  fault "no scan_in ports"
}
set missing 0
dict for {name count} $flops {
  if {$count != 1} {
    incr missing
  }
}
if {$missing} {
  fault "$missing of [dict size $flops] scan flops are not on exactly one chain"
}

# VERDICT
if {[llength $faults]} {
  foreach text [lrange $faults 0 19] {
    puts "FAIL $text"
  }
  if {[llength $faults] > 20} {
    puts "FAIL and [expr {[llength $faults] - 20}] more"
  }
  puts "check_floorplan: $level FAILED"
  exit 1
}
puts "check_floorplan: $level passed"
exit 0
