# MODE
# Sign-off sets MODE to func or shift. The flow leaves it unset and gets the
# func clocks and budgets with scan_en free, so that shift paths get hold repair.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "leman_vps.sdc: unknown mode $mode"
}

# CLOCKS (ps)
# s_axil_aclk is clk divided by two outside the block, rising edges aligned at
# the pins, so both clocks start at 0 and the crossing is timed as synchronous.
if {$mode eq "shift"} {
  set period 5000
  set axil_period 5000
} else {
  set period 943
  set axil_period 1886
}
create_clock -name clk -period $period [get_ports clk]
create_clock -name axil_clk -period $axil_period [get_ports s_axil_aclk]
set_clock_uncertainty -setup 28 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk}]

# The two clock pins may be 20 ps apart either way, so setup and hold between
# the clocks carry it on top of the 28 ps and the 8 ps, in both directions: a
# skew that costs hold in one direction of the crossing costs setup in the
# other.
foreach {launch capture} {clk axil_clk axil_clk clk} {
  set_clock_uncertainty -setup 48 -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold 28 -from [get_clocks $launch] -to [get_clocks $capture]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models have a typical view only, so their cells carry 10%.
foreach sram {fakeram_256x128 fakeram_256x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram]
}

# CASE ANALYSIS
# The tiles' scan inputs feed only the first flop of each chain, through its
# scan input, which carries data only while scan_en is 1. The tile's timing
# view can't carry that case, so it times them against clk as data pins, and
# the path from the scan_in ports across the die to tile 4 missed by 152 ps
# at SS after the clock tree (release run of 10e8329). scripts/scan_in_paths.tcl
# shows on the two netlists read flat that with scan_en at 0 no path, timed
# or not, passes any of these 32 pins (make scan-in-paths), and that with
# scan_en at 1 each of them has one (make scan-in-paths-cases).
set tile_scan_in [get_pins u_tile_*/scan_in*]
if {$mode eq "func"} {
  # Scan shift is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  set_false_path -through $tile_scan_in
} elseif {$mode eq "shift"} {
  # scan_en is left free, so that its tree to every flop's SE pin, every
  # clock gate's test enable and the tiles' scan_en pins is timed against its
  # 2,000 ps budget at 5 ns, as are the chains and the functional paths.
} else {
  # scan_en is static in functional operation and shifts at 5 ns, so in the
  # flow its tree to every flop gets five cycles, not what is left of one.
  set_multicycle_path 5 -setup -from [get_ports scan_en]
  set_multicycle_path 4 -hold -end -from [get_ports scan_en]
  # The tiles' scan inputs likewise carry data only in shift (false in func,
  # as above), so the flow gives them the shift window too.
  set_multicycle_path 5 -setup -through $tile_scan_in
  set_multicycle_path 4 -hold -end -through $tile_scan_in
}

# BOUNDARY (fF)
# The hand-off views are written with VIEWS set and no driver on the clocks.
if {[info exists ::env(VIEWS)]} {
  set driven [all_inputs -no_clocks]
} else {
  set driven [all_inputs]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
# Sign-off reads the top with the tiles as hardened blocks, whose registers
# stay out of the mean. Flat timing (scripts/flat_timing.tcl) reads the
# tiles' netlists in their place and names their instances in
# ::port_reference_outside, so that the budgets count from the same register
# there: with the tiles' registers in the mean the reference of clk moved
# from 759.2 to 775.5 ps at SS on top-r17 (a register inside tile 7).
if {[info exists ::port_reference_outside]} {
  catch {rename ::clock_arrival::latencies_all {}}
  rename ::clock_arrival::latencies ::clock_arrival::latencies_all
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [latencies_all $skip] {
      dict for {pin corners} $pins {
        set name [sta::get_full_name $pin]
        if {![llength [lmap instance $::port_reference_outside {expr {[string match $instance/* $name] ? 1 : [continue]}}]]} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
set reference(clk) [at_mean_arrival clk]
set reference(axil_clk) [at_mean_arrival axil_clk]

# ports, clock, func budget
set budgets {
  {s_vis_*}                              clk      377
  {m_res_*}                              clk      377
  {s_tab_*}                              clk      424
  {s_axil_*}                             axil_clk 1040
  {rst_n irq scan_en scan_in* scan_out*} clk      377
}
foreach {patterns clock budget} $budgets {
  if {$mode eq "shift"} {
    set budget 2000
  }
  set inputs [get_ports -filter "direction == input && full_name != s_axil_aclk" $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]
  set_input_delay {*}$reference($clock) -max $budget $inputs
  set_input_delay {*}$reference($clock) -min 0 $inputs
  set_output_delay {*}$reference($clock) -max $budget $outputs
  set_output_delay {*}$reference($clock) -min 0 $outputs
}
