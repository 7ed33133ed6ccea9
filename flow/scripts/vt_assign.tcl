# SETTINGS
# Slacks are in ps. VT_CAP is a share of the level's logic cells and must lie
# below the specification's limit of 25%.
set target_slack [expr {[info exists ::env(VT_TARGET_SLACK)] ? $::env(VT_TARGET_SLACK) : 10.0}]
set cap_share [expr {[info exists ::env(VT_CAP)] ? $::env(VT_CAP) : 0.20}]
# A swap may not take a cell's hold slack below the margin that the flow's
# hold repair has just met, unless it was below it already.
if {[info exists ::env(VT_HOLD_MARGIN)]} {
  set hold_margin $::env(VT_HOLD_MARGIN)
} elseif {[info exists ::env(HOLD_SLACK_MARGIN)]} {
  set hold_margin $::env(HOLD_SLACK_MARGIN)
} else {
  set hold_margin 0.0
}
set batch [expr {[info exists ::env(VT_BATCH)] ? $::env(VT_BATCH) : 20}]
foreach {name value} [list VT_TARGET_SLACK $target_slack VT_CAP $cap_share VT_HOLD_MARGIN $hold_margin] {
  if {![string is double -strict $value]} {
    error "vt_assign: $name is '$value', not a number"
  }
}
if {![string is integer -strict $batch] || $batch < 1} {
  error "vt_assign: VT_BATCH is '$batch', not a count of paths"
}
if {$cap_share <= 0 || $cap_share >= 0.25} {
  error "vt_assign: VT_CAP $cap_share is outside the open range 0 to 0.25"
}
if {abs([sta::time_ui_sta 1] - 1e-12) > 1e-15} {
  error "vt_assign: the time unit is not 1 ps"
}
foreach scene {slow fast} {
  if {[catch {find_timing_paths -path_delay max -scenes $scene -group_path_count 1}]} {
    error "vt_assign: no corner named $scene"
  }
}

# SLVT LIBRARIES
set db [ord::get_db]
set block [ord::get_db_block]
if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  error "vt_assign: no SLVT masters in the database (ASAP7_USE_VT must name SLVT)"
}
foreach corner {SS FF} {
  if {![llength [get_libs -quiet *_SLVT_${corner}_*]]} {
    error "vt_assign: no SLVT Liberty at $corner"
  }
}

# CELL COUNT AND CAP
# Logic cells are those of LEF class CORE, ties included. Fill, decap, taps
# and macros are left out.
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
if {$logic_cells == 0} {
  error "vt_assign: no logic cells in the block"
}
set cap [expr {int(floor($cap_share * $logic_cells))}]
if {$slvt_cells > $cap} {
  error [format "vt_assign: %d SLVT cells on entry, above the cap of %d (%.1f%% of %d)" \
    $slvt_cells $cap [expr {100.0 * $cap_share}] $logic_cells]
}
set slvt_before $slvt_cells

# Worst slack over every path group (each clock has its own).
proc vt_worst {delay scene} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "vt_assign: no $delay paths at $scene"
  }
  return $worst
}

proc vt_figures {} {
  set tns 0.0
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $end slack]}]
  }
  return [list [vt_worst max slow] $tns [vt_worst min fast]]
}
set before [vt_figures]

# Every swap re-estimates the wires at the cell, because the timer otherwise
# drops their parasitics and times the nets as bare pin loads.
proc vt_swap {cell master} {
  set inst [sta::sta_to_db_inst $cell]
  if {![$inst swapMaster $master]} {
    error "vt_assign: [$inst getName] does not take [$master getName]"
  }
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] ni {POWER GROUND}} {
      est::estimate_parasitic_net $net
    }
  }
}

# Delay at the slow corner of arc k of a path, between pins k-1 and k.
# Conditional arcs give several edges a pin pair, and the largest counts.
proc vt_arc_delay {pins transitions k} {
  set delay ""
  foreach edge [get_timing_edges -from [lindex $pins [expr {$k - 1}]] -to [lindex $pins $k]] {
    set value [get_property $edge delay_max_[lindex $transitions $k]]
    if {$delay eq "" || $value > $delay} {
      set delay $value
    }
  }
  if {$delay eq ""} {
    error "vt_assign: no timing arc into [get_full_name [lindex $pins $k]]"
  }
  return $delay
}

# ASSIGNMENT
# The method is SelectLowVtGates from the reference paper on dual-threshold
# voltage selection, Section IV-A. On the most critical path each candidate
# is swapped to SLVT on trial and the path is timed again along its own arcs.
# The drop in path delay is the paper's weight A_i * dT_i, with the slope
# propagation taken from the timer instead of a slope factor. The candidate
# of largest weight is kept and the rest are restored. A round takes up to
# VT_BATCH of the worst endpoints, one swap on each, before the paths are
# found again, so a path that stays critical is chosen again.
set twins [dict create]
set stuck [dict create]
set swaps 0
set hold_refusals 0
set round 0
set stop ""
while {$stop eq ""} {
  incr round
  set ends [find_timing_paths -path_delay max -scenes slow -sort_by_slack -endpoint_path_count 1 \
    -group_path_count [expr {$batch + [dict size $stuck]}] -slack_max $target_slack]
  set paths {}
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[dict exists $stuck $endpoint] || [llength $paths] >= $batch} {
      continue
    }
    set pins {}
    set transitions {}
    foreach point [get_property $end points] {
      lappend pins [$point pin]
      lappend transitions [expr {[$point edge] eq "^" ? "rise" : "fall"}]
    }
    lappend paths [list $endpoint [get_property $end endpoint] $pins $transitions]
  }
  if {![llength $ends]} {
    set stop "target slack met"
    break
  }
  if {![llength $paths]} {
    set stop "no gain left on the paths below target"
    break
  }

  set round_swaps 0
  foreach path $paths {
    lassign $path endpoint pin pins transitions
    if {$slvt_cells >= $cap} {
      set stop "SLVT cap reached"
      break
    }
    # An earlier swap of the round may have lifted this endpoint already.
    set slack [get_property $pin slack_max]
    if {$slack >= $target_slack} {
      continue
    }
    set arcs [llength $pins]
    set delays {0}
    for {set k 1} {$k < $arcs} {incr k} {
      lappend delays [vt_arc_delay $pins $transitions $k]
    }

    # Trial swaps
    set trials {}
    for {set k 1} {$k < $arcs} {incr k} {
      set input [lindex $pins [expr {$k - 1}]]
      set output [lindex $pins $k]
      if {[get_property $output is_port] || [get_property $input is_port]} {
        continue
      }
      set cell [get_cells -of_objects $output]
      if {$cell ne [get_cells -of_objects $input]
          || [[[sta::sta_to_db_pin $output] getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      set master [$inst getMaster]
      set name [$master getName]
      if {![dict exists $twins $name]} {
        set twin NULL
        if {[regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base]
            && [llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]]} {
          set twin [$db findMaster ${base}_ASAP7_75t_SL]
          foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock]} {
              set twin NULL
            }
          }
        }
        dict set twins $name $twin
      }
      set twin [dict get $twins $name]
      if {$twin eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      # The driver ahead of the cell sees a new input load, so the path is
      # timed again from the driver's own arc on.
      set first [expr {max(1, $k - 2)}]
      vt_swap $cell $twin
      set gain 0.0
      for {set j $first} {$j < $arcs} {incr j} {
        set after [vt_arc_delay $pins $transitions $j]
        set gain [expr {$gain + [lindex $delays $j] - $after}]
        if {$j == $k} {
          set own [expr {[lindex $delays $j] - $after}]
        }
      }
      vt_swap $cell $master
      lappend trials [list $gain $own $cell $master $twin $output]
    }

    # Best by weight, within the hold margin at the fast corner
    set kept 0
    foreach trial [lsort -real -decreasing -index 0 $trials] {
      lassign $trial gain own cell master twin output
      # A gain below 0.05 ps is not worth an SLVT cell.
      if {$gain < 0.05} {
        break
      }
      set hold_before [get_property $output slack_min]
      vt_swap $cell $twin
      set hold_after [get_property $output slack_min]
      if {$hold_after < $hold_margin && $hold_after < $hold_before} {
        vt_swap $cell $master
        incr hold_refusals
        continue
      }
      incr swaps
      incr round_swaps
      incr slvt_cells
      set kept 1
      puts [format "vt_assign: %s %s -> %s, dT %.2f ps, A*dT %.2f ps, hold %.2f ps, path to %s at %.2f ps" \
        [get_full_name $cell] [$master getName] [$twin getName] $own $gain $hold_after $endpoint $slack]
      break
    }
    # An endpoint with no gain left is passed over from then on.
    if {!$kept} {
      dict set stuck $endpoint 1
      puts [format "vt_assign: no gain left on the path to %s at %.2f ps" $endpoint $slack]
    }
  }
  set worst [vt_worst max slow]
  puts [format "vt_assign: round %d, %d swaps, %d SLVT cells, worst slack %.2f ps" $round $round_swaps $slvt_cells $worst]
  if {$stop eq "" && $worst >= $target_slack} {
    set stop "target slack met"
  }
}

# SUMMARY
# Parasitics are estimated afresh, so that the figures after do not rest on
# the per-net updates above.
estimate_parasitics -placement
set after [vt_figures]
set slvt_after 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]
      && [[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr slvt_after
  }
}
puts "vt_assign: stopped, $stop"
puts [format "vt_assign: %d swaps, SLVT %d -> %d of %d logic cells (%.2f%%, cap %d at %.1f%%)" \
  $swaps $slvt_before $slvt_after $logic_cells [expr {100.0 * $slvt_after / $logic_cells}] \
  $cap [expr {100.0 * $cap_share}]]
puts [format "vt_assign: setup WNS at slow %.2f -> %.2f ps, TNS %.2f -> %.2f ps, target %.1f ps" \
  [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] $target_slack]
puts [format "vt_assign: hold WNS at fast %.2f -> %.2f ps, %d swaps refused for hold below %.1f ps" \
  [lindex $before 2] [lindex $after 2] $hold_refusals $hold_margin]
if {$slvt_after > $cap || $slvt_after != $slvt_before + $swaps} {
  error "vt_assign: $slvt_after SLVT cells after $swaps swaps from $slvt_before, cap $cap"
}
