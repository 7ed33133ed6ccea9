source [file join [file dirname [info script]] top_plan.tcl]
set plan [top_plan]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc place_fixed {inst x y} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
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
# Five upright columns against the south edge of the core, each at the east end
# of its share of the centre, so that its west-edge pins face a channel of logic.
# Stacked macros are listed south first.
set columns {
  {fakeram_256x128 u_bl_tab_0}
  {fakeram_256x64 u_gain_tab_0 fakeram_256x64 u_gain_tab_1}
  {fakeram_256x128 u_src_list}
  {fakeram_256x64 u_res_stage fakeram_256x64 u_vis_stage}
  {fakeram_256x128 u_bl_tab_1}
}
set centre_west [dict get $plan centre_west]
set share [expr {([dict get $plan centre_east] - $centre_west) / [llength $columns]}]
set index 0
foreach column $columns {
  set y [dict get $plan tile_y]
  foreach {master prefix} $column {
    set inst [find_macro $master $prefix]
    set width [expr {double([[$inst getMaster] getWidth]) / $units}]
    set x [snap [expr {$centre_west + ($index + 1) * $share - $width - 0.5}] 0.432 down]
    place_fixed $inst $x $y
    set y [expr {$y + double([[$inst getMaster] getHeight]) / $units}]
  }
  incr index
}
