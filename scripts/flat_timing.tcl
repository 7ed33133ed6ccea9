sta::set_thread_count 4

# SESSION
# One mode and one corner a session. With several corners loaded, OpenSTA
# mixes their delays on divided clocks.
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift} || $corner ni {ss ff}} {
  error "flat_timing: MODE must be func or shift and CORNER ss or ff"
}
set out $::env(FLAT_OUT)
file mkdir $out
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
set problems {}
set started [clock seconds]

# tool warnings count as problems
proc quiet_or_fail {label text} {
  puts -nonewline $text
  set lines [regexp -all -line {^(Warning|Error)} $text]
  if {$lines} {
    lappend ::problems "$label:$lines"
  }
}

# INPUTS
foreach name {LIB_FILES TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "flat_timing: $name is not set"
  }
}
foreach file [concat $::env(LIB_FILES) $::env(TOP_NETLIST) $::env(TOP_SPEF) \
    $::env(TILE_NETLIST) $::env(TILE_SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "flat_timing: can't read $file"
  }
}

# estimate_parasitics writes its SPEF with this date, so such a file is taken
# only in a development run.
foreach spef [list $::env(TOP_SPEF) $::env(TILE_SPEF)] {
  set channel [open $spef]
  set header [read $channel 400]
  close $channel
  if {[string match {*DATE "11:11:11 Fri 11 11, 1111"*} $header] && !$development} {
    lappend problems "estimated_spef:[file tail $spef]"
  }
}

# LIBERTY
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
if {[llength [get_lib_cells -quiet */vps_tile]]} {
  error "flat_timing: a Liberty view of vps_tile was read, so its netlist would not take the instances' place"
}

# NETLISTS
sta::redirect_string_begin
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
set linked [link_design -no_black_boxes leman_vps]
quiet_or_fail link [sta::redirect_string_end]
if {!$linked || ![sta::network_is_linked]} {
  error "flat_timing: leman_vps did not link"
}

# tile instances
set tiles [get_cells -quiet -filter "ref_name == vps_tile" *]
set tile_names {}
foreach tile $tiles {
  lappend tile_names [get_full_name $tile]
}
set tile_names [lsort $tile_names]
if {$tile_names ne {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}} {
  error "flat_timing: expected u_tile_0 to u_tile_7, found: $tile_names"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    error "flat_timing: [get_full_name $tile] is a leaf cell, not the tile netlist"
  }
}
puts "flat_timing: [sta::network_leaf_instance_count] leaf instances"

# PARASITICS
sta::redirect_string_begin
read_spef $::env(TOP_SPEF)
foreach tile $tile_names {
  read_spef -path $tile $::env(TILE_SPEF)
}
quiet_or_fail spef [sta::redirect_string_end]

# A driver without annotation is allowed only where nothing loads its net
# (unused SRAM outputs and input ports, the tree's dummy loads), because the
# extractor writes no such net.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set channel [open $out/annotation.rpt]
set annotation [split [string trim [read $channel]] "\n"]
close $channel
set section ""
set unannotated 0
set partial 0
set dangling 0
foreach line $annotation {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    set unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    set partial $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [sta::get_port_pin_error port [get_ports $name]]
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        incr loads
      }
    }
    $connected finish
    if {$section eq "unannotated" && $loads == 0} {
      incr dangling
    }
  } elseif {$line ne ""} {
    error "flat_timing: unparsed line in annotation.rpt: $line"
  }
}
set loaded_unannotated [expr {$unannotated - $dangling}]
puts "flat_timing: $unannotated unannotated drivers, $dangling of them without a load, $partial partly annotated"
if {$loaded_unannotated > 0 || $partial > 0} {
  lappend problems "annotation:$loaded_unannotated+$partial"
}

# CONSTRAINTS
set ::clock_tree_built 1

# PORT REFERENCE
# Sign-off takes the budgets' reference register at the top among the top's
# own registers, the tiles being hardened blocks there. The tiles' instances
# are named to the SDC so that their registers stay out of the mean here
# too (leman_vps.sdc, PORT BUDGETS).
set ::port_reference_outside [lmap tile [get_cells -quiet -filter "ref_name == vps_tile" *] {get_full_name $tile}]
if {[llength $::port_reference_outside] != 8} {
  error "flat_timing: [llength $::port_reference_outside] tile instances, not 8"
}
sta::redirect_string_begin
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# derates of set_rc.tcl
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# addendum for tests
if {[info exists ::env(SDC_EXTRA)] && $::env(SDC_EXTRA) ne ""} {
  read_sdc $::env(SDC_EXTRA)
}
quiet_or_fail sdc [sta::redirect_string_end]
foreach chosen [lsort [array names ::clock_arrival::chosen]] {
  puts "flat_timing: port budgets count from [join [split $chosen ,] { at }]"
}

# CHECKS
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
  -generated_clocks > $out/check_setup.rpt
set channel [open $out/check_setup.rpt]
set setup_text [read $channel]
close $channel
# In func mode the SDC makes every path through the tiles' scan inputs false
# (CASE ANALYSIS in leman_vps.sdc; make scan-in-paths shows that with scan_en
# at 0 no path passes them), so the first flop of each tile chain has an
# unconstrained SI. Those endpoints, and only those, are taken; every other
# line of check_setup stays a problem.
set scan_in_ends {}
if {$mode eq "func"} {
  foreach pin [get_fanout -flat -endpoints_only -from [get_pins u_tile_*/scan_in*]] {
    dict set scan_in_ends [get_full_name $pin] 1
  }
}
set left {}
set taken 0
set section ""
foreach line [split $setup_text "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?\.$} $line]} {
    set section unconstrained
  } elseif {$section eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> name] && [dict exists $scan_in_ends $name]} {
    incr taken
  } else {
    if {![regexp {^\s} $line]} {
      set section ""
    }
    lappend left $line
  }
}
if {[llength $left]} {
  lappend problems check_setup
}
puts "flat_timing: check_setup: $taken unconstrained endpoints reached from the tiles' scan inputs (false in func) taken, [llength $left] other lines"

# SLACK
set digits 1

# electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
set slew_count [sta::max_slew_violation_count]
set capacitance_count [sta::max_capacitance_violation_count]
# A slew or load over its limit fails too: on top-r17 tile 4's scan inputs
# reached 1,270.7 ps against 320, which the tile's view did not limit then.
if {$slew_count > 0} {
  lappend problems slew
}
if {$capacitance_count > 0} {
  lappend problems capacitance
}

# worst and total slack
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set setup_count [sta::endpoint_violation_count max]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set hold_count [sta::endpoint_violation_count min]
if {abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
  lappend problems no_paths
}
if {$setup_wns < 0} {
  lappend problems setup
}
if {$hold_wns < 0} {
  lappend problems hold
}

# worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits $digits > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits $digits > $out/hold.rpt

# BOUNDARY PATHS
# A wire from one tile straight into another crosses both tile pins in one
# timing arc, which two -through lists never match. Tile to tile paths are
# therefore selected by their ends.
set top_starts [all_inputs -no_clocks]
set top_ends [all_outputs]
set tile_ends {}
foreach pin [all_registers -clock_pins] {
  if {![string match u_tile_*/* [get_full_name $pin]]} {
    lappend top_starts $pin
  }
}
foreach pin [all_registers -data_pins] {
  if {[string match u_tile_*/* [get_full_name $pin]]} {
    lappend tile_ends $pin
  } else {
    lappend top_ends $pin
  }
}

# SRAMs on the top side
set srams [get_cells -filter "ref_name =~ fakeram_*" *]
lappend top_starts {*}[get_pins -of_objects $srams -filter "is_register_clock == 1"]
lappend top_ends {*}[get_pins -of_objects $srams -filter "direction == input && is_register_clock == 0"]
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
set boundaries [list \
  top_to_tile [list -from $top_starts -through $tile_inputs] \
  tile_to_top [list -through $tile_outputs -to $top_ends] \
  tile_to_tile [list -through $tile_outputs -to $tile_ends] \
  clk_to_axil [list -from [get_clocks clk] -to [get_clocks axil_clk]] \
  axil_to_clk [list -from [get_clocks axil_clk] -to [get_clocks clk]]]

# worst boundary paths
set boundary_figures {}
foreach {name selection} $boundaries {
  foreach {delay check} {max setup min hold} {
    set report $out/${name}_$check.rpt
    report_checks -path_delay $delay {*}$selection -group_path_count 3 \
      -format full_clock_expanded -digits $digits > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {[regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      lappend boundary_figures ${name}_$check=$slack
    } elseif {[string trim $text] eq "No paths found."} {
      lappend boundary_figures ${name}_$check=none
    } else {
      error "flat_timing: no slack in $report"
    }
  }
}

# CLOCK LATENCY AND SKEW
# Skew here is the spread of the late latencies in a group of flops, not the
# skew of timed paths, which report_clock_skew gives in clock_skew.rpt.
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[regexp {^(u_tile_[0-9]+)/} [get_full_name $pin] -> tile]} {
    set groups [list tile $tile]
  } else {
    set groups top
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {abs($early) > 1e20 || abs($late) > 1e20} {
    incr unclocked
    continue
  }
  foreach clock [get_property $pin clocks] {
    foreach group $groups {
      lappend early_latency([get_name $clock],$group) $early
      lappend late_latency([get_name $clock],$group) $late
    }
  }
}

# latency table
set latency_figures {}
set channel [open $out/clock_latency.rpt w]
puts $channel [format "%-9s %-9s %6s %10s %10s %10s %10s %7s" \
  clock group flops early_min early_max late_min late_max skew]
foreach key [lsort -dictionary [array names late_latency]] {
  lassign [split $key ,] clock group
  set early [lsort -real $early_latency($key)]
  set late [lsort -real $late_latency($key)]
  set skew [expr {[lindex $late end] - [lindex $late 0]}]
  puts $channel [format "%-9s %-9s %6d %10.1f %10.1f %10.1f %10.1f %7.1f" $clock $group \
    [llength $late] [lindex $early 0] [lindex $early end] [lindex $late 0] [lindex $late end] $skew]
  if {$group in {top tile}} {
    lappend latency_figures [format "latency_%s_%s=%.${digits}f..%.${digits}f skew_%s_%s=%.${digits}f" \
      $clock $group [lindex $early 0] [lindex $late end] $clock $group $skew]
  }
}
close $channel
if {$unclocked || ![info exists late_latency(clk,top)] || ![info exists late_latency(clk,tile)]} {
  lappend problems unclocked:$unclocked
}

# skew on timed paths
report_clock_latency -digits $digits > $out/clock_skew.rpt
report_clock_skew -setup -digits $digits >> $out/clock_skew.rpt
report_clock_skew -hold -digits $digits >> $out/clock_skew.rpt

# SUMMARY
if {[llength $problems]} {
  set verdict FAIL
} elseif {$development} {
  set verdict DEVELOPMENT
} else {
  set verdict PASS
}
set figures [list \
  setup_wns=[format %.${digits}f $setup_wns] setup_tns=[format %.${digits}f $setup_tns] \
  setup_violations=$setup_count \
  hold_wns=[format %.${digits}f $hold_wns] hold_tns=[format %.${digits}f $hold_tns] \
  hold_violations=$hold_count slew_violations=$slew_count \
  capacitance_violations=$capacitance_count {*}$boundary_figures {*}$latency_figures \
  seconds=[expr {[clock seconds] - $started}]]
if {![llength $problems]} {
  lappend problems none
}

# summary line
set line "$mode $corner $verdict [join $figures] problems=[join $problems ,]"
set channel [open $out/summary.txt w]
puts $channel $line
close $channel
puts "flat_timing: $line"

# A development run rests on estimated top parasitics, so it never passes.
if {$verdict eq "FAIL"} {
  exit 1
} elseif {$verdict eq "DEVELOPMENT"} {
  exit 2
}
