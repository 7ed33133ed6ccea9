PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = leman_vps
export DESIGN_NICKNAME = leman_vps
export PLATFORM = asap7

# SOURCES
# The tile is a hardened block, which synthesis takes from its Liberty view
# as a black box. Its RTL stays out: slang would hand the tile's local
# parameters to the black box.
TOP_RTL ?= $(PROJECT_DIR)/rtl/*.sv
export VERILOG_FILES = $(PROJECT_DIR)/rtl/vps_pkg.sv \
	$(filter-out %/vps_pkg.sv %/vps_tile.sv %/vps_tile_%.sv,$(wildcard $(TOP_RTL)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/leman_vps.sdc
export FLOW_SDC = $(SDC_FILE)

# MACROS
# The tile's LEF and its timing views, one a corner, written from the routed
# tile (make tile-views).
TILE_LEF ?= $(PROJECT_DIR)/build/vps_tile/results/asap7/vps_tile/base/vps_tile.lef
TILE_VIEWS ?= $(PROJECT_DIR)/build/vps_tile/views
SRAM_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeram_256x64.lef
SRAM_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE_LEF)
# The tile's layout, merged into the top's GDS (the SRAMs have none).
TILE_GDS ?= $(PROJECT_DIR)/build/vps_tile/results/asap7/vps_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/vps_tile_ss.lib

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/vps_tile_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/vps_tile_ff.lib
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/scripts/set_rc.tcl

# SYNTHESIS
# SLVT is loaded for the Vt step only, and dont_use everywhere else.
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/top_canonicalize.tcl

# FLOORPLAN
# Control strip 8 um, nine channels of 3.456 um (eight site widths of 0.432),
# eight tiles and the centre, inside a core margin of 2.16 um. The core is
# exactly as tall as a tile. The die is held to the 110,000 um2 goal: 1,745
# pitches of 0.432 um (753.84 um) by the tile's height plus 4.32 um. The
# channels carry the repeater stations of the buses (stations.tcl), up to
# about 410 wires across the widest (tile 3 to the centre); at two BUFx4f a
# row side by side, 0.135 um of height a wire, they fill 56 um of the
# channel's 139 um. Release-1's 2.16 um channels held the stations but left
# no room beside them for the hold and repair buffers that the legalizer
# brings from over the tiles. What is left, about 185 um, is the centre.
export TOP_CHANNEL = 3.456
TILE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(TILE_LEF) 2>/dev/null)
ifeq ($(TILE_SIZE),)
$(error no tile LEF at $(TILE_LEF): make tile-views first)
endif
TILE_WIDTH := $(word 1,$(TILE_SIZE))
TILE_HEIGHT := $(word 2,$(TILE_SIZE))
TOP_WIDTH := 753.84
TOP_HEIGHT := $(shell python3 -c "print(round($(TILE_HEIGHT) + 4.32, 3))")
export DIE_AREA := 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA := 2.16 2.16 $(shell python3 -c "print(round($(TOP_WIDTH) - 2.16, 3), round($(TOP_HEIGHT) - 2.16, 3))")
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/scripts/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/top_macros.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
# The macros are placed by script. The stock macro placer runs after it and,
# with no halo, leaves them be. Rows run up to the tiles, so that a channel row
# (2.16 um less two end caps) still takes a BUFx24.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/top_pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/scripts/top_pdn_post.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.62
# Routability-driven placement spread the top's cells out to 27 times the wire
# length (0.63 to 17 m) and still left a congestion of 1.2, so it is off.
export GPL_ROUTABILITY_DRIVEN = 0
# The stock metrics reports take minutes a stage at this size.
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/stations.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
# Chains 0 to 7 leave the RTL at the last tile of each half; the top's own
# flops continue them to scan_out.
export SCAN_CHAIN_TAILS = $(foreach tile,3 7,$(foreach bit,0 1 2 3,u_tile_$(tile)/scan_out[$(bit)]))
# Repair puts buffers on the long buses over the tiles. Legalizing moves them to
# the nearest channel, up to half a tile away.
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 30}
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/post_detail_place.tcl

# CLOCK TREE AND REPAIR
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/pre_cts.tcl
# Leaf clusters of 12 sinks within 15 um and a buffer every 60 um. With the
# stock clustering some leaves drove long wires (180 ps in one leaf) and the
# registers' arrivals spread 172 ps at SS; this gave 139 ps, and hold before
# repair -84 ps at FF instead of -160 (top-r2's placement, cts experiments A
# and E).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 12 \
  -sink_clustering_max_diameter 15 -distance_between_buffers 60
export SKIP_CTS_REPAIR_TIMING = 1
export REPAIR_DESIGN_AFTER_CTS = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
# The Vt step after repair: SLVT by weight on the worst paths until they have
# VT_TARGET_SLACK ps, under a cap of 20% of the logic cells.
export VT_ASSIGN_TCL = $(PROJECT_DIR)/flow/scripts/vt_assign.tcl
export VT_TARGET_SLACK = 20
export VT_CAP = 0.20
export CLOCK_BALANCE_TCL = $(PROJECT_DIR)/flow/scripts/clock_balance.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# GLOBAL AND DETAILED ROUTE
# Each round of the global router takes over a minute here, and in top-g7 the
# overflow over the tiles still swung between rounds 15 and 20. It stops after
# 15 and leaves what is left to the detailed router, whose rounds are bounded.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/top_grt.tcl
# The clock's arrivals by branch on the global route's estimate (RF-5).
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/clock_arrivals.tcl
# The repair after global route runs. In top-g8 its slew pass took 28
# minutes on congested routes and could not legalize 22 buffers over the
# tiles (DPL-0036); the stations and wider channels are meant to remove both
# causes.
export SKIP_INCREMENTAL_REPAIR = 0
# The kit has no antenna rules (sign-off: antenna N/A), and the repair found
# none on the routes of the attempt of c059187, after which the route was gone
# for the parasitics estimate (EST-0005); it is left out at the top.
export SKIP_ANTENNA_REPAIR = 1
# After detailed routing the repair would call the global router again, in a
# session that never set -allow_congestion.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Resistance-aware layer assignment: on top-r3's tree the overflow fell from
# 139 to 31 gcells and setup before repair from -333.5 to -310.2 ps, with the
# centre's clock arrivals back within their spread after the tree (scratch
# runs G1, G2).
export ENABLE_RESISTANCE_AWARE = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 30

# REPORTS
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (upper_layer_rc.tcl); the ports' pin shapes are drawn as metal up to the die
# edge (pin_metal.tcl).
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/top_final.tcl
