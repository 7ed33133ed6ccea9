PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = vps_tile
export DESIGN_NICKNAME = vps_tile
export PLATFORM = asap7

# SOURCES
TILE_RTL ?= $(PROJECT_DIR)/rtl/vps_tile*.sv $(PROJECT_DIR)/rtl/vps_clock_gate.sv
export VERILOG_FILES = $(PROJECT_DIR)/rtl/vps_pkg.sv $(wildcard $(TILE_RTL))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/vps_tile.sdc
export FLOW_SDC = $(SDC_FILE)

# CORNERS
# Synthesis maps at SS. Placement, the tree and repair see SS and FF together.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/scripts/set_rc.tcl

# SYNTHESIS
# LVT first, so flops and clock buffers are LVT. SLVT is never loaded.
# SLVT is loaded for the Vt step only, and dont_use everywhere else.
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
# Sized from release-1's routed tile: 5,120 um2 of cells (55.5% of its
# 9,225 um2 core) at the 58% target need 8,828 um2 of core. The tile is tall
# and narrow, so that eight of them, the centre and the control strip make a
# die of about 5:1. A width of 152 pitches of 0.432 um (65.664 um) leaves
# 63.504 um of core, which needs 139.0 um of core height. Rounded up to whole
# row pairs that is 139.32 um of core (8,847 um2) and a die of
# 65.664 x 141.48 um (9,290 um2, under the 9,300 um2 goal).
export TILE_WIDTH ?= 65.664
export TILE_HEIGHT ?= 141.48
export DIE_AREA := 0 0 $(TILE_WIDTH) $(TILE_HEIGHT)
export CORE_AREA := 1.08 1.08 $(shell python3 -c "print(round($(TILE_WIDTH) - 1.08, 3), round($(TILE_HEIGHT) - 1.08, 3))")
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/scripts/tile_pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/tile_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# PLACEMENT
# The recursion, flux-product and accumulator registers are fixed in bit
# slices before global placement (SLICES=0 leaves them free), and the slice
# report runs after every repair.
export PLACE_DENSITY = 0.66
export SLICES ?= 1
export PRE_GLOBAL_PLACE_TCL = $(if $(filter 1,$(SLICES)),$(PROJECT_DIR)/flow/scripts/slices.tcl)
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/post_detail_place.tcl
# The same hook reports the slices after the repair at global route and after
# detailed routing.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/post_detail_place.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/post_detail_place.tcl

# CLOCK TREE AND REPAIR
# The 70 clock gates get a tree of their own, and the register tree waits for
# them behind delay buffers. Buffers every 60 um, where the default cuts the
# short gated trees into many segments, and leaf clusters of 20 sinks within
# 30 um took a third of the buffers out of the gated trees and four delay
# buffers out of the register tree. After the tree the registers' arrivals
# spread 28 ps at SS, not 40, and the port registers sit within 11 ps of the
# mean, not 20.
export CTS_BUF_DISTANCE = 60
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
# The Vt step after repair: SLVT by weight on the worst paths until they have
# VT_TARGET_SLACK ps, under a cap of 20% of the logic cells.
export VT_ASSIGN_TCL = $(PROJECT_DIR)/flow/scripts/vt_assign.tcl
export VT_TARGET_SLACK = 30
export VT_CAP = 0.20
# Flat timing at the top reads hold inside a tile 4 to 6 ps worse than the
# tile's own run, and the plan keeps 6 ps. A margin of 10 ps left 4.2 ps at
# FF after routing (tile-r2), so the repair aims 6 ps higher.
export HOLD_SLACK_MARGIN = 16
export SETUP_SLACK_MARGIN = 0
