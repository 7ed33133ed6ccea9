# SRAM CLOCK PINS
# Each detached SRAM clock pin joins the net of the nearest tree buffer that
# drives register clock pins.
if {[info exists ::detached_clock_pins] && [llength $::detached_clock_pins]} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }
  foreach detached $::detached_clock_pins {
    set pin [lindex $detached 0]
    lassign [[$pin getInst] getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      $pin connect [lindex $detached 1]
    } else {
      $pin connect [[$best findITerm Y] getNet]
    }
  }
  puts "post_cts: [llength $::detached_clock_pins] SRAM clock pins joined the register tree"
}

# CLOCK BALANCE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
  source $::env(CLOCK_BALANCE_TCL)
}

# PORT BUDGETS AFTER THE TREE
# The SDC counts port delays from the mean clock arrival, which exists only now.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# VT ASSIGNMENT
if {[info exists ::env(VT_ASSIGN_TCL)]} {
  source $::env(VT_ASSIGN_TCL)
}
if {[info exists ::env(SLICES)] && $::env(SLICES)} {
  source [file join [file dirname [info script]] slice_report.tcl]
}
report_worst_slack -max
report_worst_slack -min
