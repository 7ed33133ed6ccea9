# TIMING VIEW OF ONE CORNER
# Each corner is written in a session of its own. With several corners loaded,
# write_timing_model gives every view the slow corner's clock-to-output.
# VIEW_MODE = func or shift writes that mode's constraints instead
# (VIEW_SDC_OUT), and a session without VIEW_LIB writes only the LEF.
#
# The hand-off's views are written in sta from the netlists, flat: VIEW_PART
# names a hardened block's cell, netlist and SPEF, which stand in for every
# instance of it. From the database, with the block's own Liberty, the
# scan_in and scan_en arcs of the top's view were up to 150 ps off the flat
# timing, because the tile's scalar setup and hold do not follow the slew of
# the long nets into it.
if {[info exists ::env(VIEW_LIB_FILES)]} {
  foreach file $::env(VIEW_LIB_FILES) {
    read_liberty $file
  }
}
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
if {[info exists ::env(VIEW_PART)] && $::env(VIEW_PART) ne ""} {
  lassign $::env(VIEW_PART) part_cell part_netlist part_spef
  read_verilog $part_netlist
  read_verilog $::env(VIEW_NETLIST)
  if {![link_design -no_black_boxes $::env(VIEW_CELL)]} {
    error "views: $::env(VIEW_CELL) did not link"
  }
  set parts [get_cells -filter "ref_name == $part_cell" *]
  if {![llength $parts]} {
    error "views: no instance of $part_cell"
  }
  read_spef $spef
  foreach part $parts {
    read_spef -path [get_full_name $part] $part_spef
  }
  set spef ""
  set ::clock_tree_built 1
} else {
  read_db $::env(VIEW_ODB)
  set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
}

# MODE CONSTRAINTS
# The SDC of one mode as sign-off reads it, after the parasitics, so that the
# port budgets name the register that sign-off would take.
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  set ::env(MODE) $::env(VIEW_MODE)
  if {$spef ne ""} {
    read_spef $spef
  }
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
  exit
}

# CONSTRAINTS
# VIEWS leaves clk without a driving cell, whose delay the model would add to
# every arc. Derates are left to the level that reads the view. MODE stays
# unset, so scan_en is free and every port keeps its arcs.
if {[info exists ::env(VIEW_LIB)] && $::env(VIEW_LIB) ne ""} {
  set ::env(VIEWS) 1
  read_sdc $::env(VIEW_SDC)
  if {[info commands set_layer_rc] ne ""} {
    source [file join [file dirname [info script]] set_rc.tcl]
  }
  unset_timing_derate
  if {$spef ne ""} {
    read_spef $spef
  } elseif {![info exists parts]} {
    estimate_parasitics -placement
  }

  # The model counts from the clock port, so source latency stays out.
  set_clock_latency -source 0 [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(VIEW_CELL) $::env(VIEW_LIB)
  set channel [open $::env(VIEW_LIB)]
  set model [read $channel]
  close $channel
  set changed 0
}

# group of one pin, and the timing groups in it: {start end}
proc pin_group {model name} {
  set start [string first "pin(\"$name\") \{" $model]
  if {$start < 0} {
    return {}
  }
  set depth 0
  for {set end [string first "\{" $model $start]} {$end < [string length $model]} {incr end} {
    set character [string index $model $end]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}" && [incr depth -1] == 0} {
      break
    }
  }
  return [list $start $end]
}

proc timing_groups {pin} {
  set spans {}
  set position 0
  while {[regexp -start $position -indices {timing\(\) \{[^{}]*(?:\{[^{}]*\}[^{}]*)*\}} $pin span]} {
    lappend spans $span
    set position [expr {[lindex $span 1] + 1}]
  }
  return [lreverse $spans]
}

proc table_pattern {attribute} {
  return [format {(%s\([^)]*\) \{[^{}]*?values\(")([^"]*)("\))} $attribute]
}

# CLOCK INSERTION
# write_timing_model gives a clock pin's insertion without the latency inside
# a hardened block below it: from the database, the top's max_clock_tree_path
# at SS was 589 ps, the network latency to tile 4's clock pin, where the
# tile's registers sit 277 ps further in. The values are replaced by the full
# latencies that report_clock_latency gives with that internal latency.
proc clock_latencies {clock} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clock [get_clocks $clock] -digits 5
  set text [sta::redirect_string_end]
  set found {}
  set edges ""
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
      set edges $from,$to
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late] && $edges ne ""} {
      dict set found $edges [list $early $late]
    }
  }
  return $found
}

if {[info exists model]} {
  foreach clock [all_clocks] {
    set latencies [clock_latencies [get_name $clock]]
    foreach port [get_property $clock sources] {
      set name [get_full_name $port]
      set span [pin_group $model $name]
      if {![llength $span]} {
        continue
      }
      set pin [string range $model {*}$span]
      foreach group_span [timing_groups $pin] {
        set group [string range $pin {*}$group_span]
        if {![regexp {timing_type : (min|max)_clock_tree_path;} $group -> side]} {
          continue
        }
        regexp {timing_sense : (\w+);} $group -> sense
        foreach {attribute edge} {cell_rise rise cell_fall fall} {
          set source_edge [expr {$sense eq "negative_unate" ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
          if {![dict exists $latencies $source_edge,$edge] ||
              ![regexp -indices [table_pattern $attribute] $group -> head values tail]} {
            continue
          }
          set old [string range $group {*}$values]
          set value [lindex [dict get $latencies $source_edge,$edge] [expr {$side eq "min" ? 0 : 1}]]
          if {abs($value - $old) > 0.01} {
            puts "views: $name ${side}_clock_tree_path $attribute $old -> $value"
            set group [string replace $group {*}$values [format %.5f $value]]
            incr changed
          }
        }
        set pin [string replace $pin {*}$group_span $group]
      }
      set model [string replace $model {*}$span $pin]
    }
  }
}

# CLOCK TO OUTPUT
# write_timing_model builds each clock-to-output table from the driving
# cell's own table and a lumped load, so the wire between driver and pin is
# left out: m_res_tdata[3] read 1,008 ps at 10 fF against the block's own
# 1,072 ps behind 62 ps of wire. With VIEW_OUTPUT = late or early, each table
# is shifted to the latest or the earliest arrival that the session itself
# times at 10 fF, the port load of the constraints. The chip reads one table
# for setup and hold alike, so the slow view takes the latest and the fast
# view the earliest.
proc table_at {group attribute load} {
  regexp -indices [table_pattern $attribute] $group -> head values tail
  set numbers [split [string map {" " ""} [string range $group {*}$values]] ,]
  if {![regexp {index_1\("([^"]*)"\)} [string range $group {*}$head] -> index]} {
    return [list [lindex $numbers 0] $numbers]
  }
  set index [split [string map {" " ""} $index] ,]
  set position 1
  while {$position < [llength $index] - 1 && [lindex $index $position] < $load} {
    incr position
  }
  set low [lindex $index [expr {$position - 1}]]
  set high [lindex $index $position]
  set share [expr {($load - $low) / ($high - $low)}]
  set first [lindex $numbers [expr {$position - 1}]]
  return [list [expr {$first + $share * ([lindex $numbers $position] - $first)}] $numbers]
}

if {[info exists model] && [info exists ::env(VIEW_OUTPUT)] && $::env(VIEW_OUTPUT) ne ""} {
  set side [dict get {late max early min} $::env(VIEW_OUTPUT)]
  set load 10
  set_load $load [all_outputs]
  sta::worst_slack_cmd $side
  set shifts {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set span [pin_group $model $name]
    if {![llength $span]} {
      continue
    }
    set pin [string range $model {*}$span]
    set port_pin [sta::get_port_pin_error port $port]
    foreach group_span [timing_groups $pin] {
      set group [string range $pin {*}$group_span]
      if {![regexp {timing_type : (rising|falling)_edge;} $group]} {
        continue
      }
      foreach {attribute edge} {cell_rise rise cell_fall fall} {
        if {![regexp -indices [table_pattern $attribute] $group -> head values tail]} {
          continue
        }
        set arrival [get_property $port_pin arrival_${side}_$edge]
        if {abs($arrival) > 1e20} {
          error "views: $name has an arc but no arrival"
        }
        lassign [table_at $group $attribute $load] modelled numbers
        set shift [expr {$arrival - $modelled}]
        lappend shifts $shift
        set shifted [join [lmap number $numbers {format %.5f [expr {$number + $shift}]}] ","]
        set group [string replace $group {*}$values $shifted]
        incr changed
      }
      set pin [string replace $pin {*}$group_span $group]
    }
    set model [string replace $model {*}$span $pin]
  }
  if {[llength $shifts]} {
    puts [format "views: %d clock-to-output tables shifted to the %s arrival at %d fF, by %.1f to %.1f ps" \
      [llength $shifts] $::env(VIEW_OUTPUT) $load [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
  }
}

# INPUT SLEW LIMITS
# write_timing_model gives the input pins no max_transition, so the level
# above checks and repairs no slew at them: in flat timing of top-r17, tile
# 4's scan_in[0] reached its input buffer at 1,270.7 ps at SS against the
# buffer's limit of 320 ps, while the top's own runs saw no limit there.
# Each input pin gets the limit of the cells that it drives
# (VIEW_INPUT_SLEW_LIMIT, default 320 ps, the max_transition of every ASAP7
# cell input at each corner) less the slew that the block's own wire adds
# between the pin and those cells in this session.
if {[info exists model]} {
  set limit [expr {[info exists ::env(VIEW_INPUT_SLEW_LIMIT)] ? $::env(VIEW_INPUT_SLEW_LIMIT) : 320}]
  sta::worst_slack_cmd max
  set limited 0
  set loaded 0
  set widest 0.0
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set span [pin_group $model $name]
    if {![llength $span]} {
      error "views: input $name has no pin group in the model"
    }
    set port_slew [get_property [sta::get_port_pin_error port $port] slew_max]
    set net [get_nets -quiet $name]
    set loads [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"] : {}}]
    set added 0.0
    if {[llength $loads]} {
      incr loaded
    }
    foreach load $loads {
      set added [expr {max($added, [get_property $load slew_max] - $port_slew)}]
    }
    set widest [expr {max($widest, $added)}]
    set pin [string range $model {*}$span]
    if {[string match "*max_transition*" $pin] ||
        ![regsub {(\n\s*)(direction : input;)} $pin "\\1\\2\\1max_transition : [format %.2f [expr {$limit - $added}]];" pin]} {
      error "views: can't give $name a max_transition"
    }
    set model [string replace $model {*}$span $pin]
    incr limited
    incr changed
  }
  if {!$loaded} {
    error "views: no input pin drives a cell in this session"
  }
  puts [format "views: %d input pins limited to %d ps less up to %.1f ps of the block's own wire (%d of them drive cells)" \
    $limited $limit $widest $loaded]
}

if {[info exists model] && $changed} {
  set channel [open $::env(VIEW_LIB) w]
  puts -nonewline $channel $model
  close $channel
}

# ABSTRACT
# VIEW_LEF_ACCESS = 1 obstructs the whole outline on every metal layer that
# the layout uses, less a window around each pin, so that the chip routes
# nothing over the block and reaches every pin from the edge.
# write_abstract_lef's own obstructions end at the cells' extent and cover
# the pins. The window runs one pitch in from the pin's end and one and a
# half pitches to either side of its track: with one pitch to the side, the
# detailed router found no access point on the pins (DRT-0073), and with two
# it took in wires of other nets on the next track but one.
if {![info exists ::env(VIEW_LEF)] || $::env(VIEW_LEF) eq ""} {
  exit
}
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
if {![info exists ::env(VIEW_LEF_ACCESS)] || $::env(VIEW_LEF_ACCESS) ne "1"} {
  exit
}

set channel [open $::env(VIEW_LEF)]
set abstract [read $channel]
close $channel
if {![regexp {\n\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $abstract -> width height]} {
  error "views: no SIZE in $::env(VIEW_LEF)"
}

# pins by layer, in nm
set tech [ord::get_db_tech]
set width_nm [expr {round($width * 1000)}]
set height_nm [expr {round($height * 1000)}]
set holes {}
set pin_name ""
set layer ""
foreach line [split $abstract "\n"] {
  if {[regexp {^\s*PIN (\S+)} $line -> pin_name]} {
    set layer ""
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set pin_name ""
  } elseif {$pin_name ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
  } elseif {$pin_name ne "" && $layer ne "" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    set tech_layer [$tech findLayer $layer]
    set pitch [expr {round([$tech_layer getPitch] * 1000.0 / [$tech getDbUnitsPerMicron])}]
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * 1000)}}] x0 y0 x1 y1
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
      set box [list [expr {$x0 - $pitch * ($x0 > 0)}] [expr {$y0 - 3 * $pitch / 2}] \
        [expr {$x1 + $pitch * ($x1 < $width_nm)}] [expr {$y1 + 3 * $pitch / 2}]]
    } else {
      set box [list [expr {$x0 - 3 * $pitch / 2}] [expr {$y0 - $pitch * ($y0 > 0)}] \
        [expr {$x1 + 3 * $pitch / 2}] [expr {$y1 + $pitch * ($y1 < $height_nm)}]]
    }
    dict lappend holes $layer $box
  }
}

# Rectangles covering the outline less the holes: the outline is cut into
# columns at every hole's sides, and runs of equal columns are merged.
proc cover {width height holes} {
  set edges [list 0 $width]
  foreach hole $holes {
    lappend edges [expr {max(0, min($width, [lindex $hole 0]))}] [expr {max(0, min($width, [lindex $hole 2]))}]
  }
  set edges [lsort -integer -unique $edges]
  set columns {}
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set left [lindex $edges [expr {$index - 1}]]
    set right [lindex $edges $index]
    set gaps {}
    foreach hole $holes {
      if {[lindex $hole 0] <= $left && [lindex $hole 2] >= $right} {
        lappend gaps [list [expr {max(0, [lindex $hole 1])}] [expr {min($height, [lindex $hole 3])}]]
      }
    }
    set spans {}
    set bottom 0
    foreach gap [lsort -integer -index 0 $gaps] {
      lassign $gap low high
      if {$low > $bottom} {
        lappend spans [list $bottom $low]
      }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $height} {
      lappend spans [list $bottom $height]
    }
    if {[llength $columns] && [lindex $columns end 2] eq $spans} {
      lset columns end 1 $right
    } else {
      lappend columns [list $left $right $spans]
    }
  }
  set rects {}
  foreach column $columns {
    lassign $column left right spans
    foreach span $spans {
      lappend rects [list $left [lindex $span 0] $right [lindex $span 1]]
    }
  }
  return $rects
}

set obstruction "  OBS\n"
set kept ""
regexp {\n  OBS\n(.*?)\n  END\n} $abstract -> kept
foreach {line layer} [regexp -all -inline -line {^\s*LAYER (\S+) ;$} $kept] {
  set tech_layer [$tech findLayer $layer]
  append obstruction "    LAYER $layer ;\n"
  if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
    append obstruction "     RECT  0 0 $width $height ;\n"
    continue
  }
  set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
  foreach rect [cover $width_nm $height_nm $layer_holes] {
    append obstruction "     RECT  [join [lmap value $rect {format %.3f [expr {$value / 1000.0}]}]] ;\n"
  }
}
append obstruction "  END\n"
if {![regsub {\n  OBS\n.*?\n  END\n} $abstract "\n$obstruction" abstract]} {
  error "views: no OBS section in $::env(VIEW_LEF)"
}
set channel [open $::env(VIEW_LEF) w]
puts -nonewline $channel $abstract
close $channel
puts "views: obstructions cover the outline less the pin windows on [join [dict keys $holes] {, }]"
