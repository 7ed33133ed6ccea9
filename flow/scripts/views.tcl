# TIMING VIEW OF ONE CORNER
# Each corner is written in a session of its own. With several corners loaded,
# write_timing_model gives every view the slow corner's clock-to-output.
foreach file $::env(VIEW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(VIEW_ODB)

# CONSTRAINTS
# VIEWS leaves clk without a driving cell, whose delay the model would add to
# every arc. Derates are left to the level that reads the view.
set ::env(VIEWS) 1
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $::env(VIEW_SDC)
source [file join [file dirname [info script]] set_rc.tcl]
unset_timing_derate
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# The model counts from the clock port, so source latency stays out.
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(VIEW_CELL) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
if {[info exists ::env(VIEW_SDC_OUT)] && $::env(VIEW_SDC_OUT) ne ""} {
  write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
}
