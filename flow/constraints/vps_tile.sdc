# MODE
# Sign-off sets MODE to func or shift. The flow leaves it unset and gets the
# func clocks and budgets with scan_en free, so that shift paths get hold repair.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "vps_tile.sdc: unknown mode $mode"
}

# CLOCK (ps)
if {$mode eq "shift"} {
  set period 5000
} else {
  set period 943
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# CASE ANALYSIS
if {$mode eq "func"} {
  # Scan shift is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # scan_en is left free, so that its tree to every flop's SE pin and every
  # clock gate's test enable is timed against its 2,000 ps budget at 5 ns, as
  # are the chains and the functional paths.
} else {
  # scan_en is static in functional operation and shifts at 5 ns, so in the
  # flow its tree to every flop gets five cycles, not what is left of one.
  set_multicycle_path 5 -setup -from [get_ports scan_en]
  set_multicycle_path 4 -hold -end -from [get_ports scan_en]
}

# BOUNDARY (fF)
# The hand-off views are written with VIEWS set and no driver on clk, because a
# driving cell there adds its delay to every arc of the view.
if {[info exists ::env(VIEWS)]} {
  set driven [all_inputs -no_clocks]
} else {
  set driven [all_inputs]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven
set_load 10 [all_outputs]

# PORT BUDGETS
# The outside takes 60% of the period, counted from the mean clock arrival at
# the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
  set budget 2000
} else {
  set budget 566
}
set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
