# CLOCK RE-TAP
# clock_balance.tcl grows its delay chains on the placement estimate of the
# wires and hangs each load on the tap that brings it to its target. On
# routed wires the chains part from that estimate: in top-r10 the axil_clk
# registers were clocked 200 to 230 ps after clk's on the extracted routes,
# and in top-r11 hold at FF fell from -4.7 ps at the tree stage to -232 ps on
# the global route's estimate (runs/top_r10.rst, design review RF-5). This
# moves the loads of the strip, channel, axil_clk and tile delay chains to the tap
# nearest their target on the parasitics loaded now (the global route's
# estimate, or the extraction in eco.tcl), with clock_balance.tcl's targets:
# the mean arrival of the clk registers under the register tree, and for a
# tile's clk pin that mean less the tile's insertion delay. A stage of these
# chains drives about 115 um of wire, 55 to 70 ps at SS, so a load moves only
# when it is off by more than half a stage. Stages left without loads are
# removed, unless the caller sets ::clock_retap_keep_stages. ::clock_retap returns the nets whose loads changed; the caller
# routes them again.
#
# Sourced by top_grt.tcl (before the global route's repair) and by eco.tcl
# (before each round's repair).
#
# Chain naming (clock_balance.tcl): stage i of chain NAME is the instance
# NAME_i and drives the net NAME_net_i; its input is NAME_net_(i+1), or the
# chain's source for the last stage. Loads hang on any tap net.

proc ::clock_retap_insertion {} {
  foreach library [concat $::env(ADDITIONAL_LIBS)] {
    if {[string match *vps_tile_ss* [file tail $library]]} {
      set file [open $library]
      set text [read $file]
      close $file
      if {[regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
        return $value
      }
    }
  }
  error "clock_retap: no max_clock_tree_path in the tile's slow view"
}

# Clock sinks below an input pin: through buffers, inverters and clock gates
# to the first pin of anything else (a register, an SRAM, a tile).
proc ::clock_retap_sinks {iterm} {
  set sinks {}
  set front [list $iterm]
  for {set depth 0} {$depth < 40 && [llength $front]} {incr depth} {
    set next {}
    foreach pin $front {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB|ICG)} $master]} {
        lappend sinks $pin
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && $load ne $output} {
            lappend next $load
          }
        }
      }
    }
    set front $next
  }
  return $sinks
}

# Mean late arrival of the clock as the sinks below a load see it; a tile's
# clk pin counts with the tile's insertion delay.
proc ::clock_retap_arrival {iterm insertion} {
  set total 0.0
  set count 0
  foreach sink [::clock_retap_sinks $iterm] {
    set inst [$sink getInst]
    set pin [get_pins -quiet [$inst getName]/[[$sink getMTerm] getName]]
    if {![llength $pin]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    if {[[$inst getMaster] getName] eq "vps_tile"} {
      set arrival [expr {$arrival + $insertion}]
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count ? $total / $count : ""}]
}

source [file join [file dirname [info script]] clock_prune.tcl]
set ::clock_retap_reach 40.0
# Manhattan distance in um between a load pin and a chain stage (a stage
# that no longer exists counts as out of reach).
proc ::clock_retap_distance {iterm inst} {
  if {$inst eq "NULL"} {
    return 1e9
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set a [[$iterm getInst] getBBox]
  set b [$inst getBBox]
  return [expr {(abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) + abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax]))) / 2.0 / $units}]
}

proc ::clock_retap {label} {
  set block [ord::get_db_block]
  set insertion [::clock_retap_insertion]

  # The reference: clk registers under the register tree's branch.
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set branch [::clock_arrivals_branch $iterm]
    if {$branch ne "tree_clock" && $branch ne "clk_root_buffer"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "clock_retap: no clk register under the register tree"
  }
  set target [expr {$total / $count}]
  puts [format "clock_retap: %s: %d registers under the register tree at %.1f ps" $label $count $target]

  set chains {}
  foreach inst [$block getInsts] {
    if {[regexp {^((strip|axil|link|channel_[0-9]+)_clock|u_tile_[0-9]+_delay)_([0-9]+)$} [$inst getName] -> chain kind index]} {
      dict lappend chains $chain $index
    }
  }
  set changed {}
  foreach chain [lsort [dict keys $chains]] {
    set indices [lsort -integer [dict get $chains $chain]]
    set low [lindex $indices 0]
    set high [lindex $indices end]
    set start [get_property [get_pins ${chain}_$high/A] arrival_max_rise]
    set end [get_property [get_pins ${chain}_$low/Y] arrival_max_rise]
    set stage [expr {($end - $start) / ($high - $low + 1)}]
    if {$stage <= 0} {
      puts "clock_retap: $label: $chain has no positive stage delay, left"
      continue
    }
    # loads: inputs on the tap nets that are not the chain's own stages
    set moves {}
    for {set index $low} {$index <= $high} {incr index} {
      set net [$block findNet ${chain}_net_$index]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[regexp "^${chain}_\[0-9\]+\$" [[$iterm getInst] getName]]} {
          continue
        }
        set arrival [::clock_retap_arrival $iterm $insertion]
        if {$arrival eq ""} {
          continue
        }
        set shift [expr {int(round(($arrival - $target) / $stage))}]
        set new [expr {min($high, max($low, $index + $shift))}]
        # A tap whose stage stands far from the load would hang it on that
        # stage's whole wire: in top-r12 the re-tap put 41 link registers on
        # a chain stage with 415 ps of clock slew at TT. Since the chains of
        # the strip and the channels start on the register tree (RF-5), their
        # stages span 120 um each, so a load moves only to a tap whose stage
        # stands within clock_retap_reach of it.
        while {$new != $index && [::clock_retap_distance $iterm [$block findInst ${chain}_$new]] > $::clock_retap_reach} {
          incr new [expr {$new > $index ? -1 : 1}]
        }
        puts [format "clock_retap: %s: %s %s/%s at %.1f ps against %.1f, tap %d of %d..%d -> %d (%.1f ps a stage)" \
          $label $chain [[$iterm getInst] getName] [[$iterm getMTerm] getName] $arrival $target $index $low $high $new $stage]
        if {$new != $index} {
          lappend moves $iterm $net [$block findNet ${chain}_net_$new]
        }
      }
    }
    foreach {iterm old new} $moves {
      $iterm disconnect
      $iterm connect $new
      dict set changed [$old getName] 1
      dict set changed [$new getName] 1
    }
    if {[llength $moves] && ![info exists ::clock_retap_keep_stages]} {
      set net [$block findNet ${chain}_net_$low]
      if {$net ne "NULL"} {
        ::clock_prune [list $net] clock_retap
      }
    }
  }
  set nets {}
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  puts "clock_retap: $label: [llength $nets] tap nets changed"
  return $nets
}

if {[info commands ::clock_arrivals_branch] eq ""} {
  set ::clock_arrivals_label "before re-tap"
  source [file join [file dirname [info script]] clock_arrivals.tcl]
}
