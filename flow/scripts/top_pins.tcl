source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] top_plan.tcl]
set plan [top_plan]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_west [dict get $plan centre_west]
set centre_east [dict get $plan centre_east]
set centre_middle [expr {($centre_west + $centre_east) / 2}]

# NORTH: visibilities, over the centre's logic band
set north [concat [bits s_vis_tdata 64] {s_vis_tvalid s_vis_tlast s_vis_tready}]
place_edge $north north M5 $centre_west $centre_east

# SOUTH: residuals in the west half of the centre, tables in the east half
set residual [concat [bits m_res_tdata 64] {m_res_tvalid m_res_tlast m_res_tready}]
place_edge $residual south M5 $centre_west $centre_middle
set table [concat [bits s_tab_tdata 128] [bits s_tab_tdest 2] {s_tab_tvalid s_tab_tlast s_tab_tready}]
place_edge $table south M5 $centre_middle $centre_east

# WEST: control, north to south, with the clocks at mid-height
set axil_write [concat [bits s_axil_awaddr 12] {s_axil_awvalid s_axil_awready} \
  [bits s_axil_wdata 32] [bits s_axil_wstrb 4] {s_axil_wvalid s_axil_wready} \
  [bits s_axil_bresp 2] {s_axil_bvalid s_axil_bready}]
set axil_read [concat [bits s_axil_araddr 12] {s_axil_arvalid s_axil_arready} \
  [bits s_axil_rdata 32] [bits s_axil_rresp 2] {s_axil_rvalid s_axil_rready}]
set scan [concat scan_en [bits scan_in 8] [bits scan_out 8]]
set west [concat $scan {irq rst_n s_axil_aresetn} $axil_read {clk s_axil_aclk} $axil_write]
set south_edge [expr {double([$die yMin]) / $units + 2.16}]
set north_edge [expr {double([$die yMax]) / $units - 2.16}]
place_edge $west west M4 $south_edge $north_edge

check_ports_placed
