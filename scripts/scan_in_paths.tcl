# Proof for the func-mode false path through the tiles' scan inputs
# (flow/constraints/leman_vps.sdc, CASE ANALYSIS).
#
# Reads both netlists flat in OpenSTA, so that scan_en's case reaches the
# flops inside each tile, and asks for paths of any kind (setup, hold, timed
# or not) through every pin u_tile_*/scan_in*. A path may end only at a scan
# input whose SE is held at 0. The cells' conditional check
# arcs are taken alone: the scan flops' scan-input checks hold only "when SE",
# and the default arcs beside them, which hold in every state, are turned off.
#
# SCAN_EN=0 (func): passes when no pin has a path.
# SCAN_EN=1 (shift, the bad input for this check): each pin has one, and the
# check must fail; make scan-in-paths-cases runs it so.
#
# Environment: LIB_FILES, TOP_NETLIST, TILE_NETLIST, SCAN_EN, OUT (a folder).
# Writes OUT/scan_in_paths.rpt and a last line "PASS ..." or "FAIL ...".
# Anything that stops it before that line is a failure too.

foreach name {LIB_FILES TOP_NETLIST TILE_NETLIST SCAN_EN OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "scan_in_paths: $name is not set"
  }
}
set scan_en $::env(SCAN_EN)
if {$scan_en ni {0 1}} {
  error "scan_in_paths: SCAN_EN must be 0 or 1"
}
foreach file [concat $::env(LIB_FILES) $::env(TOP_NETLIST) $::env(TILE_NETLIST)] {
  if {![file readable $file]} {
    error "scan_in_paths: can't read $file"
  }
}
set out $::env(OUT)
file mkdir $out

# only the conditional arcs where a cell has them
set ::sta_cond_default_arcs_enabled 0

foreach file $::env(LIB_FILES) {
  read_liberty $file
}
if {[llength [get_lib_cells -quiet */vps_tile]]} {
  error "scan_in_paths: a Liberty view of vps_tile was read"
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes leman_vps]} {
  error "scan_in_paths: leman_vps did not link"
}

set tiles [get_cells -quiet -filter "ref_name == vps_tile" u_tile_*]
if {[llength $tiles] != 8} {
  error "scan_in_paths: expected 8 tile instances, found [llength $tiles]"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    error "scan_in_paths: [get_full_name $tile] is a leaf cell, not the tile netlist"
  }
}
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" *]
if {[llength $scan_flops] == 0} {
  error "scan_in_paths: the netlists have no scan flops"
}

create_clock -name clk -period 943 [get_ports clk]
set_input_delay 0 -clock clk [get_ports scan_in*]
set_case_analysis $scan_en [get_ports scan_en]

set pins [get_pins u_tile_*/scan_in*]
if {[llength $pins] != 32} {
  error "scan_in_paths: expected 32 tile scan inputs, found [llength $pins]"
}

# A path that ends at the scan input of a scan flop whose SE is held at 0
# ends at a pin with no check (the conditional arcs are off there), so it
# is reported as unconstrained and is harmless. Any other path counts.
set report [open $out/scan_in_paths.rpt w]
puts $report "scan_en = $scan_en, [llength $scan_flops] scan flops, conditional arcs only"
set with_paths 0
set closed 0
foreach pin $pins {
  set name [get_full_name $pin]
  set paths [find_timing_paths -through $pin -path_delay min_max -unconstrained \
               -group_path_count 1000 -endpoint_path_count 1]
  set open_ends {}
  foreach path $paths {
    set end [$path pin]
    set cell [get_cells -of_objects $end]
    set se [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
    if {[get_property $end lib_pin_name] eq "SI" && [llength $se] == 1
        && [sta::pin_sim_logic_value $se] eq "0"} {
      incr closed
      puts $report "$name: ends at [get_full_name $end], SE held at 0"
    } else {
      lappend open_ends [get_full_name $end]
    }
  }
  if {[llength $open_ends]} {
    incr with_paths
    puts $report "$name: [llength $open_ends] path(s), e.g. to [lindex $open_ends 0]"
  }
}
close $report

if {$with_paths == 0} {
  puts "PASS scan_in_paths: scan_en = $scan_en, none of 32 tile scan inputs has a path ($closed end at scan inputs whose SE is held at 0)"
} else {
  puts "FAIL scan_in_paths: scan_en = $scan_en, $with_paths of 32 tile scan inputs have paths"
}
