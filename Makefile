FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# FLOW
# The platform sets DONT_USE_CELLS itself, so DFFHQx4 (no scan twin) can only
# be barred from make's command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

TILE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/vps_tile/config.mk WORK_HOME=$(CURDIR)/build/vps_tile \
	$(if $(TILE_RTL),TILE_RTL='$(abspath $(TILE_RTL))')
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/leman_vps/config.mk WORK_HOME=$(CURDIR)/build/leman_vps \
	$(if $(TILE_VIEWS),TILE_VIEWS=$(abspath $(TILE_VIEWS))) \
	$(if $(TOP_RTL),TOP_RTL='$(abspath $(TOP_RTL))')

STAGES = synth floorplan place cts route final

# ORFS does not see changes to hook scripts. FROM=STAGE removes that stage's
# results and all later ones before the target runs, e.g. make tile-cts FROM=place.
ORFS_STAGES = synth floorplan place cts route finish
later = $(if $(filter $(firstword $(2)),$(1)),$(2),$(if $(2),$(call later,$(1),$(wordlist 2,9,$(2)))))
CLEAN = $(if $(FROM),$(addprefix clean_,$(call later,$(FROM),$(ORFS_STAGES))))

.PHONY: $(addprefix tile-,$(STAGES) abstract clean) $(addprefix top-,$(STAGES) clean)
.PHONY: ci-flow

tile-synth:
	$(TILE_FLOW) $(CLEAN) synth
tile-floorplan:
	$(TILE_FLOW) $(CLEAN) floorplan
tile-place:
	$(TILE_FLOW) $(CLEAN) place
tile-cts:
	$(TILE_FLOW) $(CLEAN) cts
tile-route:
	$(TILE_FLOW) $(CLEAN) route
tile-final:
	$(TILE_FLOW) $(CLEAN) finish
# Until the tile is routed the top starts from its abstract after the tree: a
# placed tile's abstract has no tree and puts 880 ps of clock net in its view.
TILE_ABSTRACT_SOURCE ?= 4_cts
tile-abstract:
	$(TILE_FLOW) ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) do-generate_abstract
tile-clean:
	rm -rf build/vps_tile

top-synth:
	$(TOP_FLOW) $(CLEAN) synth
top-floorplan:
	$(TOP_FLOW) $(CLEAN) floorplan
top-place:
	$(TOP_FLOW) $(CLEAN) place
top-cts:
	$(TOP_FLOW) $(CLEAN) cts
top-route:
	$(TOP_FLOW) $(CLEAN) route
top-final:
	$(TOP_FLOW) $(CLEAN) finish
top-clean:
	rm -rf build/leman_vps

# CHECKS AND PICTURES
# STAGE picks the database (default 3_place).
STAGE ?= 3_place
FLOORPLAN_CHECK = openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl
IMAGE = QT_QPA_PLATFORM=offscreen GRID=0 openroad -no_init -exit flow/scripts/layout_image.tcl

.PHONY: tile-check top-check tile-image top-image
tile-check:
	LEVEL=vps_tile STAGE=$(STAGE) $(FLOORPLAN_CHECK)
top-check:
	LEVEL=leman_vps STAGE=$(STAGE) $(FLOORPLAN_CHECK)
tile-image:
	mkdir -p build/images
	ODB=$(CURDIR)/build/vps_tile/results/asap7/vps_tile/base/$(STAGE).odb \
		IMAGE=$(CURDIR)/build/images/vps_tile_$(STAGE).png RESOLUTION=0.2 $(IMAGE)
top-image:
	mkdir -p build/images
	ODB=$(CURDIR)/build/leman_vps/results/asap7/leman_vps/base/$(STAGE).odb \
		IMAGE=$(CURDIR)/build/images/leman_vps_$(STAGE).png RESOLUTION=0.6 $(IMAGE)

# The tile from synthesis through global placement, in a folder of its own,
# then the floorplan and scan check and sign-off's early checks on it.
CI_RESULTS = build/ci/vps_tile/results/asap7/vps_tile/base
ci-flow:
	rm -rf build/ci/vps_tile
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/vps_tile/config.mk WORK_HOME=$(CURDIR)/build/ci/vps_tile place
	LEVEL=vps_tile RESULTS=$(CI_RESULTS) $(FLOORPLAN_CHECK)
	signoff run signoff/vps_tile.toml --early $(CI_RESULTS)/3_place.odb
