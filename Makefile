FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
.DEFAULT_GOAL := all
comma = ,

# FLOW
# The platform sets DONT_USE_CELLS itself, so DFFHQx4 (no scan twin) can only
# be barred from make's command line. SLVT cells are left to the Vt step
# (vt_assign.tcl), which swaps them in after repair.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL
# ORFS runs its steps one at a time, whatever -j the caller gave.
ORFS = $(MAKE) -j1 -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

TILE_WORK ?= $(CURDIR)/build/vps_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/vps_tile/base
TILE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/vps_tile/config.mk WORK_HOME=$(TILE_WORK) \
	$(if $(TILE_RTL),TILE_RTL='$(abspath $(TILE_RTL))')
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/leman_vps/config.mk WORK_HOME=$(CURDIR)/build/leman_vps \
	$(if $(TILE_VIEWS),TILE_VIEWS=$(abspath $(TILE_VIEWS))) $(if $(TILE_LEF),TILE_LEF=$(abspath $(TILE_LEF))) \
	$(if $(TOP_RTL),TOP_RTL='$(abspath $(TOP_RTL))')

STAGES = synth floorplan place cts grt route final

# ORFS does not see changes to hook scripts. FROM=STAGE removes that stage's
# results and all later ones before the target runs, e.g. make tile-cts FROM=place.
ORFS_STAGES = synth floorplan place cts route finish
later = $(if $(filter $(firstword $(2)),$(1)),$(2),$(if $(2),$(call later,$(1),$(wordlist 2,9,$(2)))))
CLEAN = $(if $(FROM),$(addprefix clean_,$(call later,$(FROM),$(ORFS_STAGES))))

.PHONY: $(addprefix tile-,$(STAGES) views clean) $(addprefix top-,$(STAGES) clean)

tile-synth:
	$(TILE_FLOW) $(CLEAN) synth
tile-floorplan:
	$(TILE_FLOW) $(CLEAN) floorplan
tile-place:
	$(TILE_FLOW) $(CLEAN) place
tile-cts:
	$(TILE_FLOW) $(CLEAN) cts
tile-grt:
	$(TILE_FLOW) $(CLEAN) grt
tile-route:
	$(TILE_FLOW) $(CLEAN) route
tile-final:
	$(TILE_FLOW) $(CLEAN) finish

# VIEWS
# The tile's LEF and one Liberty view a corner, each corner in a session of
# its own. VIEW_STAGE=4_cts gives the top early views, whose clock latency
# lies below the routed tile's.
VIEW_STAGE ?= 6_final
TILE_VIEWS_DIR ?= $(TILE_WORK)/views
corner_libs = $$($(TILE_FLOW) -s --no-print-directory print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: //p')
VIEW = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_ODB=$(TILE_RESULTS)/$(VIEW_STAGE).odb \
	VIEW_SPEF=$(if $(filter 6_final,$(VIEW_STAGE)),$(TILE_RESULTS)/6_final.spef) \
	VIEW_SDC=flow/constraints/vps_tile.sdc VIEW_CELL=vps_tile openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/views.tcl
tile-views:
	mkdir -p $(TILE_VIEWS_DIR)
	VIEW_LIB_FILES="$(call corner_libs,WC)" VIEW_NAME=vps_tile_ss VIEW_LIB=$(TILE_VIEWS_DIR)/vps_tile_ss.lib \
		VIEW_LEF=$(TILE_RESULTS)/vps_tile.lef $(VIEW) > $(TILE_VIEWS_DIR)/vps_tile_ss.log
	VIEW_LIB_FILES="$(call corner_libs,TC)" VIEW_NAME=vps_tile_tt VIEW_LIB=$(TILE_VIEWS_DIR)/vps_tile_tt.lib \
		$(VIEW) > $(TILE_VIEWS_DIR)/vps_tile_tt.log
	VIEW_LIB_FILES="$(call corner_libs,BC)" VIEW_NAME=vps_tile_ff VIEW_LIB=$(TILE_VIEWS_DIR)/vps_tile_ff.lib \
		$(VIEW) > $(TILE_VIEWS_DIR)/vps_tile_ff.log
tile-clean:
	rm -rf $(TILE_WORK)

# HAND-OFF VIEWS
# The top's own views, written like the tile's, from the routed top.
TOP_WORK = $(CURDIR)/build/leman_vps
TOP_RESULTS = $(TOP_WORK)/results/asap7/leman_vps/base
HANDOFF = build/handoff
SRAM_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib)
top_corner_libs = $$($(TOP_FLOW) -s --no-print-directory print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: //p')
TOP_VIEW = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
	VIEW_SDC=flow/constraints/leman_vps.sdc VIEW_CELL=leman_vps openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/views.tcl
# BUILD
# Both levels to GDS in order: the tile, its views once its layout is newer,
# then the top on them.
.PHONY: all tile top handoff
all: handoff
tile:
	$(MAKE) --no-print-directory tile-final
	test $(TILE_VIEWS_DIR)/vps_tile_ff.lib -nt $(TILE_RESULTS)/6_final.odb || $(MAKE) --no-print-directory tile-views
top: tile
	$(MAKE) --no-print-directory top-final
handoff: top
	$(MAKE) --no-print-directory handoff-views
# The views alone, from the built top (make signoff-steps runs this, so that
# no step calls the flow while others read its results).
.PHONY: handoff-views
handoff-views:
	mkdir -p $(HANDOFF)
	VIEW_LIB_FILES="$(call top_corner_libs,WC) $(SRAM_LIBS) $(TILE_VIEWS_DIR)/vps_tile_ss.lib" VIEW_NAME=leman_vps_ss \
		VIEW_LIB=$(HANDOFF)/leman_vps_ss.lib VIEW_LEF=$(HANDOFF)/leman_vps.lef VIEW_SDC_OUT=$(HANDOFF)/leman_vps.sdc \
		$(TOP_VIEW) > $(HANDOFF)/leman_vps_ss.log
	VIEW_LIB_FILES="$(call top_corner_libs,BC) $(SRAM_LIBS) $(TILE_VIEWS_DIR)/vps_tile_ff.lib" VIEW_NAME=leman_vps_ff \
		VIEW_LIB=$(HANDOFF)/leman_vps_ff.lib $(TOP_VIEW) > $(HANDOFF)/leman_vps_ff.log
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/leman_vps.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/leman_vps.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/leman_vps.spef

top-synth:
	$(TOP_FLOW) $(CLEAN) synth
top-floorplan:
	$(TOP_FLOW) $(CLEAN) floorplan
top-place:
	$(TOP_FLOW) $(CLEAN) place
top-cts:
	$(TOP_FLOW) $(CLEAN) cts
top-grt:
	$(TOP_FLOW) $(CLEAN) grt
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
	LEVEL=vps_tile RESULTS=$(TILE_RESULTS) STAGE=$(STAGE) $(FLOORPLAN_CHECK)
top-check:
	LEVEL=leman_vps STAGE=$(STAGE) $(FLOORPLAN_CHECK)
# The bad input: the tile's placed database with one cell unplaced.
.PHONY: floorplan-cases
floorplan-cases:
	@mkdir -p build/floorplan_cases/results
	@CASE_SOURCE=$(TILE_RESULTS)/$(STAGE).odb CASE_OUT=build/floorplan_cases/results/unplaced.odb \
		openroad -no_init -exit tests/cases/floorplan_unplaced.tcl > build/floorplan_cases/case.log 2>&1 || \
		{ cat build/floorplan_cases/case.log; exit 1; }
	@LEVEL=vps_tile RESULTS=build/floorplan_cases/results STAGE=unplaced $(FLOORPLAN_CHECK) > build/floorplan_cases/check.log 2>&1; \
	if grep -q '^FAIL cell .* is not placed' build/floorplan_cases/check.log && grep -q 'check_floorplan: vps_tile FAILED' build/floorplan_cases/check.log; \
	then echo "check_floorplan: failed as it should"; else cat build/floorplan_cases/check.log; echo "check_floorplan: did not fail on an unplaced cell"; exit 1; fi
tile-image:
	mkdir -p build/images
	ODB=$(TILE_RESULTS)/$(STAGE).odb \
		IMAGE=$(CURDIR)/build/images/vps_tile_$(STAGE).png RESOLUTION=0.2 $(IMAGE)
top-image:
	mkdir -p build/images
	ODB=$(CURDIR)/build/leman_vps/results/asap7/leman_vps/base/$(STAGE).odb \
		IMAGE=$(CURDIR)/build/images/leman_vps_$(STAGE).png RESOLUTION=0.6 $(IMAGE)

# CONTINUOUS INTEGRATION
# Every step keeps its log and status in build/ci/steps. The independent parts
# run side by side: sign-off's RTL checks of both levels beside the flow. The
# flow takes the tile through global placement in a folder of its own, checks
# its floorplan and scan and runs sign-off's early checks on it, then writes
# views of the placed tile, against which the top is synthesized and checked
# early. A step whose input failed counts as failed. The last line gives the
# count, and make fails if any step did.
CI_STEPS = signoff_top signoff_tile xcheck tile_place tile_check tile_early tile_views top_synth top_early scan_in_paths vt_cases floorplan_cases
CI_LOG = build/ci/steps
CI_TILE = $(CURDIR)/build/ci/vps_tile
CI_RESULTS = $(CI_TILE)/results/asap7/vps_tile/base
CI_TOP = $(CURDIR)/build/ci/leman_vps
CI_TOP_RESULTS = $(CI_TOP)/results/asap7/leman_vps/base

ci_step = @mkdir -p $(CI_LOG); \
	if { $(2) ; } > $(CI_LOG)/$(1).log 2>&1; then result=passed; else result=failed; fi; \
	echo $$result > $(CI_LOG)/$(1).status; echo "ci: $(1) $$result"
ci_after = { grep -qx passed $(CI_LOG)/$(1).status || { echo "$(1) did not pass"; false; }; }

.PHONY: ci ci-flow ci-floorplan-cases ci-vt-cases ci-scan-in-paths ci-xcheck ci-signoff-top ci-signoff-tile ci-tile-place ci-tile-check ci-tile-early ci-tile-views ci-top-synth ci-top-early
ci:
	rm -rf build/ci
	-$(MAKE) --no-print-directory -j 4 ci-signoff-top ci-signoff-tile ci-xcheck ci-vt-cases ci-top-early ci-scan-in-paths ci-flow
	@passed=0; failed=0; for step in $(CI_STEPS); do \
		if grep -qsx passed $(CI_LOG)/$$step.status; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-signoff-top:
	$(call ci_step,signoff_top,signoff run signoff/leman_vps.toml --only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage --out build/ci/signoff_top -j 8)
ci-xcheck:
	$(call ci_step,xcheck,$(MAKE) --no-print-directory xcheck xcheck-cases SCAN_CHECK=build/ci/scan_check)
ci-vt-cases:
	$(call ci_step,vt_cases,$(MAKE) --no-print-directory vt-cases)
ci-signoff-tile:
	$(call ci_step,signoff_tile,signoff run signoff/vps_tile.toml --only lock$(comma)design$(comma)bench$(comma)coverage --out build/ci/signoff_tile -j 8)

ci-flow: ci-tile-check ci-tile-early ci-floorplan-cases
ci-tile-place:
	$(call ci_step,tile_place,rm -rf $(CI_TILE) && $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/vps_tile/config.mk WORK_HOME=$(CI_TILE) place)
ci-tile-check: ci-tile-place
	$(call ci_step,tile_check,$(call ci_after,tile_place) && LEVEL=vps_tile RESULTS=$(CI_RESULTS) $(FLOORPLAN_CHECK))
ci-floorplan-cases: ci-tile-place
	$(call ci_step,floorplan_cases,$(call ci_after,tile_place) && $(MAKE) --no-print-directory floorplan-cases TILE_RESULTS=$(CI_RESULTS) STAGE=3_place)
ci-tile-early: ci-tile-place
	$(call ci_step,tile_early,$(call ci_after,tile_place) && signoff run signoff/vps_tile.toml --early $(CI_RESULTS)/3_place.odb --out build/ci/early_tile)

# The top needs only the tile's pins and arcs here, so views of the placed
# tile serve.
ci-tile-views: ci-tile-place
	$(call ci_step,tile_views,$(call ci_after,tile_place) && $(MAKE) --no-print-directory tile-views TILE_WORK=$(CI_TILE) VIEW_STAGE=3_place)
ci-top-synth: ci-tile-views
	$(call ci_step,top_synth,$(call ci_after,tile_views) && rm -rf $(CI_TOP) && $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/leman_vps/config.mk \
		WORK_HOME=$(CI_TOP) TILE_LEF=$(CI_RESULTS)/vps_tile.lef TILE_VIEWS=$(CI_TILE)/views synth)
# Sign-off reads the tile's views from where its configuration names them. If
# that names the tile's folder as tile_work under [vars], the check reads the
# views of this run.
CI_TOP_VARS = $(if $(shell grep -s '^tile_work *=' signoff/leman_vps.toml),-D tile_work=build/ci/vps_tile)
ci-top-early: ci-top-synth
	$(call ci_step,top_early,$(call ci_after,top_synth) && signoff run signoff/leman_vps.toml $(CI_TOP_VARS) \
		--early $(CI_TOP_RESULTS)/1_2_yosys.v --out build/ci/early_top)

# The func-mode proof for the tiles' scan inputs and its bad input, on the
# placed tile (tap cells left out of its netlist) inside the synthesized top.
ci-scan-in-paths: ci-top-synth
	$(call ci_step,scan_in_paths,$(call ci_after,top_synth) && \
		echo "read_db $(CI_RESULTS)/3_place.odb; write_verilog -remove_cells {TAPCELL*} $(CI_TILE)/3_place.v" | openroad -no_init -exit && \
		$(MAKE) --no-print-directory scan-in-paths scan-in-paths-cases SCAN_TILE_NETLIST=$(CI_TILE)/3_place.v \
		SCAN_TOP_NETLIST=$(CI_TOP_RESULTS)/1_2_yosys.v SCAN_CHECK=build/ci/scan_in_paths)

# FLAT TIMING
# Both levels' final netlists are read flat in OpenSTA, with the tile's SPEF
# on every copy. Each mode and corner runs in a session of its own and writes
# to its own folder under FLAT_DIR. A session that fails or can't run fails
# the target once all four have run. FLAT_DEVELOPMENT=1 accepts an estimated
# top SPEF and never passes.
FLAT_DIR ?= build/flat_sta
FLAT_TOP_NETLIST ?= build/leman_vps/results/asap7/leman_vps/base/6_final.v
FLAT_TOP_SPEF ?= build/leman_vps/results/asap7/leman_vps/base/6_final.spef
FLAT_TILE_NETLIST ?= build/vps_tile/results/asap7/vps_tile/base/6_final.v
FLAT_TILE_SPEF ?= build/vps_tile/results/asap7/vps_tile/base/6_final.spef
FLAT_SDC_EXTRA ?=
FLAT_DEVELOPMENT ?=
FLAT_SRAM_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib)
# SLVT is loaded too, for the cells that a Vt step may add.
flat_libs = $$($(TILE_FLOW) ASAP7_USE_VT='LVT RVT SLVT' -s --no-print-directory print-$(1)_NLDM_LIB_FILES \
	| sed -n 's/^$(1)_NLDM_LIB_FILES: //p')
FLAT_SESSION = FLAT_OUT=$$run LIB_FILES="$$libs $(FLAT_SRAM_LIBS)" \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	TILE_SPEF=$(FLAT_TILE_SPEF) SDC=flow/constraints/leman_vps.sdc SDC_EXTRA=$(FLAT_SDC_EXTRA) \
	FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) timeout 1800 sta -no_init -no_splash -exit scripts/flat_timing.tcl

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR); rm -f $(FLAT_DIR)/summary.txt; \
	ss_libs="$(call flat_libs,WC)"; ff_libs="$(call flat_libs,BC)"; \
	if [ -z "$$ss_libs" ] || [ -z "$$ff_libs" ]; then echo "flat-timing: no Liberty list from the platform"; exit 1; fi; \
	failed=0; \
	for mode in func shift; do for corner in ss ff; do \
		run=$(FLAT_DIR)/$${mode}_$$corner; rm -rf $$run; mkdir -p $$run; \
		if [ $$corner = ss ]; then libs=$$ss_libs; else libs=$$ff_libs; fi; \
		echo "flat-timing: $$mode $$corner"; \
		MODE=$$mode CORNER=$$corner $(FLAT_SESSION) > $$run/flat_timing.log 2>&1; status=$$?; \
		if [ -s $$run/summary.txt ]; then cat $$run/summary.txt >> $(FLAT_DIR)/summary.txt; \
		else echo "$$mode $$corner ERROR exit $$status, see $$run/flat_timing.log" >> $(FLAT_DIR)/summary.txt; fi; \
		grep -q "^$$mode $$corner PASS " $$run/summary.txt 2>/dev/null && [ $$status -eq 0 ] || failed=1; \
	done; done; \
	cat $(FLAT_DIR)/summary.txt; exit $$failed

# SCAN SHIFT AND FOUR-STATE CHECKS
# scan-check shifts patterns through every chain of the tile and of the top
# (with the tile's netlist inside) and compares the lengths and inversions
# that it sees with those traced in the netlists. SCAN_TILE_NETLIST and
# SCAN_TOP_NETLIST name other netlists. scan-netlist writes one from any
# database of the top, e.g. make scan-netlist ODB=PATH/3_place.odb.
# xcheck runs the RTL in Icarus and fails on any unknown control output after
# reset. The *-cases targets pass when
# the check fails on each bad input in tests/cases.
SCAN_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(CURDIR)/build/leman_vps/results/asap7/leman_vps/base/6_final.v
SCAN_CHECK = build/scan_check
ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))) \
	$(ASAP7_NLDM)/fakeram_256x128.lib $(ASAP7_NLDM)/fakeram_256x64.lib
SCAN_FLUSH = python3 scripts/scan_flush.py --liberty $(SCAN_LIBERTY) --threads 4
XCHECK_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK = python3 scripts/xcheck.py --cell-models $(XCHECK_CELLS)

.PHONY: scan-check scan-check-cases scan-netlist xcheck xcheck-cases
scan-check:
	$(SCAN_FLUSH) --tile $(SCAN_TILE_NETLIST) --top $(SCAN_TOP_NETLIST) --out $(SCAN_CHECK)/flush

scan-netlist:
	mkdir -p $(SCAN_CHECK)
	echo "read_db $(abspath $(ODB)); write_verilog $(CURDIR)/$(SCAN_CHECK)/leman_vps_$(basename $(notdir $(ODB))).v" | \
		openroad -no_init -exit -threads 4

# Each case is a sed script on the tile's netlist.
scan-check-cases:
	@mkdir -p $(SCAN_CHECK)/cases
	@for recipe in tests/cases/scan_*.sed; do \
		name=$$(basename $$recipe .sed); \
		sed -f $$recipe $(SCAN_TILE_NETLIST) > $(SCAN_CHECK)/cases/$$name.v; \
		if cmp -s $(SCAN_TILE_NETLIST) $(SCAN_CHECK)/cases/$$name.v; then echo "$$name: the recipe changed nothing"; exit 1; fi; \
		$(SCAN_FLUSH) --tile $(SCAN_CHECK)/cases/$$name.v --out $(SCAN_CHECK)/cases/$$name > $(SCAN_CHECK)/cases/$$name.log 2>&1; \
		cat $(SCAN_CHECK)/cases/$$name.log; \
		if grep -q '^FAIL vps_tile: chain' $(SCAN_CHECK)/cases/$$name.log; then echo "$$name: failed as it should"; \
		else echo "$$name: the check did not fail on a chain"; exit 1; fi; \
	done

xcheck:
	$(XCHECK) --out $(SCAN_CHECK)/xcheck

xcheck-cases:
	@mkdir -p $(SCAN_CHECK)/cases
	@for case in tests/cases/xcheck_*.sv; do \
		name=$$(basename $$case .sv); \
		$(XCHECK) --out $(SCAN_CHECK)/cases/$$name --extra $$case | tee $(SCAN_CHECK)/cases/$$name.log; \
		if grep -q ' unknown in ' $(SCAN_CHECK)/cases/$$name.log; then echo "$$name: failed as it should"; \
		else echo "$$name: the check found no unknown output"; exit 1; fi; \
	done

# SCAN INPUTS IN FUNC MODE
# The proof for the func-mode false path through the tiles' scan_in pins:
# both netlists flat with scan_en at 0 give no path through any of them. The
# cases target sets scan_en to 1, where the check must fail on all 32.
SCAN_IN_PATHS = LIB_FILES="$$libs $(FLAT_SRAM_LIBS)" TOP_NETLIST=$(SCAN_TOP_NETLIST) TILE_NETLIST=$(SCAN_TILE_NETLIST) \
	timeout 1800 sta -no_init -no_splash -exit scripts/scan_in_paths.tcl
.PHONY: scan-in-paths scan-in-paths-cases
scan-in-paths:
	@mkdir -p $(SCAN_CHECK)/scan_in_paths; libs="$(call flat_libs,WC)"; \
	SCAN_EN=0 OUT=$(SCAN_CHECK)/scan_in_paths $(SCAN_IN_PATHS) > $(SCAN_CHECK)/scan_in_paths/run.log 2>&1; \
	status=$$?; cat $(SCAN_CHECK)/scan_in_paths/run.log; \
	test $$status -eq 0 && grep -q '^PASS scan_in_paths: scan_en = 0' $(SCAN_CHECK)/scan_in_paths/run.log
scan-in-paths-cases:
	@mkdir -p $(SCAN_CHECK)/cases/scan_in_paths; libs="$(call flat_libs,WC)"; \
	SCAN_EN=1 OUT=$(SCAN_CHECK)/cases/scan_in_paths $(SCAN_IN_PATHS) > $(SCAN_CHECK)/cases/scan_in_paths/run.log 2>&1; \
	cat $(SCAN_CHECK)/cases/scan_in_paths/run.log; \
	if grep -q '^FAIL scan_in_paths: scan_en = 1, 32 of 32' $(SCAN_CHECK)/cases/scan_in_paths/run.log; then \
		echo "scan_en at 1: failed as it should"; else echo "scan_en at 1: the check did not fail on every pin"; exit 1; fi

# SLVT SHARE
# Logic cells by Vt flavour in a database (STAGE, default 3_place); fails at
# or above VT_CAP (default 0.25).
VT_SHARE = openroad -no_init -exit scripts/vt_share.tcl
.PHONY: tile-vt-share top-vt-share
tile-vt-share:
	VT_ODB=$(TILE_RESULTS)/$(STAGE).odb $(VT_SHARE)
top-vt-share:
	VT_ODB=$(TOP_RESULTS)/$(STAGE).odb $(VT_SHARE)
# The bad input: a netlist with two of five logic cells SLVT. Both the share
# check and the Vt step must refuse it.
.PHONY: vt-cases
vt-cases:
	@mkdir -p build/vt_cases
	@VT_NETLIST=tests/cases/slvt_over_cap.v VT_TOP=slvt_over_cap $(VT_SHARE) > build/vt_cases/vt_share.log 2>&1; \
	if grep -q '^vt_share: FAILED, SLVT share 40.00%' build/vt_cases/vt_share.log; then echo "vt_share: failed as it should"; \
	else cat build/vt_cases/vt_share.log; echo "vt_share: did not fail on slvt_over_cap.v"; exit 1; fi
	@openroad -no_init -exit tests/cases/vt_assign_over_cap.tcl > build/vt_cases/vt_assign.log 2>&1; \
	if grep -q 'vt_assign: 2 SLVT cells on entry, above the cap' build/vt_cases/vt_assign.log; then echo "vt_assign: failed as it should"; \
	else cat build/vt_cases/vt_assign.log; echo "vt_assign: did not stop on slvt_over_cap.v"; exit 1; fi

# SIGN-OFF
# Both levels as make builds them, each a whole sign-off run, then the
# project's own checks on the same layout. The steps run side by side once
# the top is built (make signoff-steps runs them alone), the top's sign-off
# on SIGNOFF_TOP_JOBS threads and the tile's on SIGNOFF_TILE_JOBS. Every
# step runs, and make fails at the end if any did.
SIGNOFF_STEPS = handoff signoff_tile signoff_top scan_check scan_in_paths xcheck flat_timing tile_floorplan top_floorplan tile_vt top_vt
SIGNOFF_LOG = build/signoff/steps
SIGNOFF_TOP_JOBS ?= 8
SIGNOFF_TILE_JOBS ?= 3
signoff_step = @mkdir -p $(SIGNOFF_LOG); \
	if { $(2) ; } > $(SIGNOFF_LOG)/$(1).log 2>&1; then result=passed; else result=failed; fi; \
	echo $$result > $(SIGNOFF_LOG)/$(1).status; echo "signoff: $(1) $$result"
.PHONY: signoff signoff-steps $(addprefix signoff-step-,$(SIGNOFF_STEPS))
signoff: top
	$(MAKE) --no-print-directory signoff-steps
signoff-steps:
	rm -rf $(SIGNOFF_LOG)
	-$(MAKE) --no-print-directory -j $(words $(SIGNOFF_STEPS)) $(addprefix signoff-step-,$(SIGNOFF_STEPS))
	@passed=0; failed=0; for step in $(SIGNOFF_STEPS); do \
		if grep -qsx passed $(SIGNOFF_LOG)/$$step.status; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0
signoff-step-handoff:
	$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff-views NUM_CORES=2)
signoff-step-signoff_tile:
	$(call signoff_step,signoff_tile,signoff run signoff/vps_tile.toml -j $(SIGNOFF_TILE_JOBS))
signoff-step-signoff_top:
	$(call signoff_step,signoff_top,signoff run signoff/leman_vps.toml -j $(SIGNOFF_TOP_JOBS))
signoff-step-scan_check:
	$(call signoff_step,scan_check,$(MAKE) --no-print-directory scan-check)
signoff-step-scan_in_paths:
	$(call signoff_step,scan_in_paths,$(MAKE) --no-print-directory scan-in-paths scan-in-paths-cases)
signoff-step-xcheck:
	$(call signoff_step,xcheck,$(MAKE) --no-print-directory xcheck)
signoff-step-flat_timing:
	$(call signoff_step,flat_timing,$(MAKE) --no-print-directory flat-timing)
signoff-step-tile_floorplan:
	$(call signoff_step,tile_floorplan,$(MAKE) --no-print-directory tile-check STAGE=6_final NUM_CORES=1)
signoff-step-top_floorplan:
	$(call signoff_step,top_floorplan,$(MAKE) --no-print-directory top-check STAGE=6_final NUM_CORES=1)
signoff-step-tile_vt:
	$(call signoff_step,tile_vt,$(MAKE) --no-print-directory tile-vt-share STAGE=6_final)
signoff-step-top_vt:
	$(call signoff_step,top_vt,$(MAKE) --no-print-directory top-vt-share STAGE=6_final)
