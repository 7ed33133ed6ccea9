sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# INPUTS
foreach name {LIB_FILES TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF FIGURES} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "abstract_accept_flat: $name is not set"
  }
}
foreach file [concat $::env(LIB_FILES) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TILE_NETLIST) $::env(TILE_SPEF)] {
  if {![file readable $file]} {
    error "abstract_accept_flat: can't read $file"
  }
}
set started [clock seconds]

# DESIGN
# Both netlists flat, each tile copy with the tile's SPEF.
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes leman_vps]} {
  error "abstract_accept_flat: leman_vps did not link"
}
set tiles [lsort [lmap cell [get_cells -filter "ref_name == vps_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 8} {
  error "abstract_accept_flat: [llength $tiles] tile instances, not 8"
}
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

# Only drivers of nets that load nothing may lack parasitics (unused SRAM
# outputs and inputs, the tree's dummy loads), because the extractor writes
# no such net.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    continue
  }
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr missing
      break
    }
  }
  $connected finish
}
if {$missing} {
  error "abstract_accept_flat: $missing loaded drivers without parasitics"
}

# PORT CONDITIONS OF THE VIEWS
# As views.tcl writes them: data inputs driven by BUFx4, no driver on the
# clocks and no source latency, 10 fF on the outputs, no derates and no
# uncertainty. Both clocks get one long period and one waveform, so every
# path is timed against the edge at 0 for hold and the next one for setup,
# whichever clock captures it.
set period 20000
create_clock -name clk -period $period [get_ports clk]
create_clock -name axil_clk -period $period [get_ports s_axil_aclk]
set_propagated_clock [all_clocks]
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 10 [all_outputs]
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]

# FIGURES (ps)
# inputs: setup and hold margins against the clock pin; outputs: latest and
# earliest arrival after the clock pin; clocks: earliest and latest edge at
# any register or macro clock pin.
# An input that loads nothing reads a slack of 0, not a missing path.
proc loads {port} {
  set count 0
  set connected [[sta::get_port_pin_error port $port] connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && [$other is_leaf]} {
      incr count
    }
  }
  $connected finish
  return $count
}

set lines {}
foreach port [lsort -dictionary [lmap port $data_inputs {get_full_name $port}]] {
  if {![loads [get_ports $port]]} {
    lappend lines "input $port rise none none" "input $port fall none none"
    continue
  }
  foreach edge {rise fall} {
    set setup [get_property [get_ports $port] slack_max_$edge]
    set hold [get_property [get_ports $port] slack_min_$edge]
    set setup [expr {$setup eq "INF" || abs($setup) > 1e20 ? "none" : [format %.2f [expr {$period - $setup}]]}]
    set hold [expr {$hold eq "INF" || abs($hold) > 1e20 ? "none" : [format %.2f [expr {-$hold}]]}]
    lappend lines "input $port $edge $setup $hold"
  }
}
foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
  foreach edge {rise fall} {
    set late [get_property [get_ports $port] slack_max_$edge]
    set early [get_property [get_ports $port] slack_min_$edge]
    set late [expr {$late eq "INF" || abs($late) > 1e20 ? "none" : [format %.2f [expr {$period - $late}]]}]
    set early [expr {$early eq "INF" || abs($early) > 1e20 ? "none" : [format %.2f $early]}]
    lappend lines "output $port $edge $late $early"
  }
}
foreach {clock port} {clk clk axil_clk s_axil_aclk} {
  foreach edge {rise fall} {
    set early 1e30
    set late -1e30
    foreach pin [all_registers -clock_pins -clock $clock] {
      set pin_early [get_property $pin arrival_min_$edge]
      set pin_late [get_property $pin arrival_max_$edge]
      if {abs($pin_early) > 1e20 || abs($pin_late) > 1e20} {
        continue
      }
      set early [expr {min($early, $pin_early)}]
      set late [expr {max($late, $pin_late)}]
    }
    if {$late < $early} {
      error "abstract_accept_flat: no register clocked by $clock"
    }
    set edge_time [expr {$edge eq "rise" ? 0 : $period / 2}]
    lappend lines "clock $port $edge [format %.2f [expr {$early - $edge_time}]] [format %.2f [expr {$late - $edge_time}]]"
  }
}

set channel [open $::env(FIGURES) w]
puts $channel [join $lines "\n"]
close $channel
puts "abstract_accept_flat: [llength $lines] figures in [expr {[clock seconds] - $started}] s, wrote $::env(FIGURES)"
