# Per-hop delay and slew of the repeater stations on the tile buses (RF-2),
# in OpenSTA on the routed top's netlist and SPEF at one corner, the tiles
# read as their Liberty views. A hop runs from a station's input pin (or the
# chain's driver) to the next pin on the chain; its delay is the difference
# of the latest arrivals (rise or fall) and its slew the latest slew at its
# end. Writes HOP_OUT/hops.csv (one row a hop) and HOP_OUT/summary.txt (one
# row a bus, from the names of the nets that enter the chains).
# Inputs: LIB_FILES, TOP_NETLIST, TOP_SPEF, SDC, HOP_OUT.
sta::set_thread_count 1
foreach name {LIB_FILES TOP_NETLIST TOP_SPEF SDC HOP_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "hop_table: $name is not set"
  }
}
foreach file [concat $::env(LIB_FILES) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "hop_table: can't read $file"
  }
}
file mkdir $::env(HOP_OUT)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design leman_vps
puts "hop_table: linked"
read_spef $::env(TOP_SPEF)
puts "hop_table: SPEF read"
set ::env(MODE) func
source $::env(SDC)
set_propagated_clock [all_clocks]
puts "hop_table: constraints read"
report_checks -path_delay max -group_path_count 1 -format end
puts "hop_table: timed"

proc latest {pin} {
  set values {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && [string is double $value] && $value > -1e20 && $value < 1e20} {
      lappend values $value
    }
  }
  if {$values eq {}} {
    error "hop_table: no arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::max {*}$values]
}

set stations [get_cells -quiet station_*]
if {[llength $stations] == 0} {
  error "hop_table: no station in $::env(TOP_NETLIST)"
}
set csv [open $::env(HOP_OUT)/hops.csv w]
puts $csv "bus,from,to,delay_ps,slew_ps"
set buses [dict create]
set hops 0
foreach station $stations {
  set input [get_pins [get_full_name $station]/A]
  set output [get_pins [get_full_name $station]/Y]
  # the bus: the name of the net that enters the chain
  set net [get_nets -of_objects $input]
  set bus [get_full_name $net]
  set guard 0
  while {[regexp {^station_net_} $bus] && [incr guard] < 100} {
    set driver [get_pins -of_objects [get_nets $bus] -filter "direction == output"]
    set bus [get_full_name [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $driver]]/A]]]
  }
  regsub {\[[0-9]+\]$} $bus {} bus
  regsub {\\} $bus {} bus
  set start [latest $input]
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set delay [expr {[latest $load] - $start}]
    set slew [get_property $load slew_max]
    puts $csv "$bus,[get_full_name $input],[get_full_name $load],[format %.1f $delay],[format %.1f $slew]"
    incr hops
    if {![dict exists $buses $bus]} {
      dict set buses $bus [list 0 0.0 0.0]
    }
    lassign [dict get $buses $bus] count worst_delay worst_slew
    dict set buses $bus [list [incr count] [expr {max($worst_delay, $delay)}] [expr {max($worst_slew, $slew)}]]
  }
}
close $csv
set summary [open $::env(HOP_OUT)/summary.txt w]
puts $summary [format "%-32s %6s %14s %13s" bus hops "worst delay" "worst slew"]
dict for {bus figures} $buses {
  lassign $figures count worst_delay worst_slew
  puts $summary [format "%-32s %6d %11.1f ps %10.1f ps" $bus $count $worst_delay $worst_slew]
}
close $summary
puts "hop_table: $hops hops on [llength $stations] stations"
