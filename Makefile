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
# lies below the routed tile's. The top reads one clock-to-output table for
# setup and hold alike, so the SS and TT views take the latest arrival and
# the FF view the earliest (VIEW_OUTPUT): written as write_timing_model gives
# them, the FF view carried the late arrival, 223.6 ps from clk to
# res_data[20] against 212.6 early, and the top's hold on
# u_tile_4/res_data[20] -> u_res_bus read +13.0 ps where flat timing of the
# same layout read -5.6 (top-r17).
VIEW_STAGE ?= 6_final
TILE_VIEWS_DIR ?= $(TILE_WORK)/views
corner_libs = $$($(TILE_FLOW) -s --no-print-directory print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: //p')
VIEW = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_ODB=$(TILE_RESULTS)/$(VIEW_STAGE).odb \
	VIEW_SPEF=$(if $(filter 6_final,$(VIEW_STAGE)),$(TILE_RESULTS)/6_final.spef) \
	VIEW_SDC=flow/constraints/vps_tile.sdc VIEW_CELL=vps_tile openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/views.tcl
tile-views:
	mkdir -p $(TILE_VIEWS_DIR)
	VIEW_LIB_FILES="$(call corner_libs,WC)" VIEW_NAME=vps_tile_ss VIEW_LIB=$(TILE_VIEWS_DIR)/vps_tile_ss.lib VIEW_OUTPUT=late \
		VIEW_LEF=$(TILE_RESULTS)/vps_tile.lef $(VIEW) > $(TILE_VIEWS_DIR)/vps_tile_ss.log
	VIEW_LIB_FILES="$(call corner_libs,TC)" VIEW_NAME=vps_tile_tt VIEW_LIB=$(TILE_VIEWS_DIR)/vps_tile_tt.lib VIEW_OUTPUT=late \
		$(VIEW) > $(TILE_VIEWS_DIR)/vps_tile_tt.log
	VIEW_LIB_FILES="$(call corner_libs,BC)" VIEW_NAME=vps_tile_ff VIEW_LIB=$(TILE_VIEWS_DIR)/vps_tile_ff.lib VIEW_OUTPUT=early \
		$(VIEW) > $(TILE_VIEWS_DIR)/vps_tile_ff.log
tile-clean:
	rm -rf $(TILE_WORK)

# HAND-OFF VIEWS
# The block as the chip receives it, in build/handoff: the top's GDS (the
# tiles merged in), LEF, Liberty at SS, TT and FF, the final netlists and
# SPEF of top and tile, the SDC of each mode and the scan chains. Each
# Liberty view is one sta session with both netlists flat; the LEF and the
# mode SDCs come from the routed top's database.
TOP_WORK = $(CURDIR)/build/leman_vps
TOP_RESULTS = $(TOP_WORK)/results/asap7/leman_vps/base
HANDOFF = build/handoff
SRAM_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib)
top_corner_libs = $$($(TOP_FLOW) -s --no-print-directory print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: //p')
TOP_VIEW = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
	VIEW_SDC=flow/constraints/leman_vps.sdc VIEW_CELL=leman_vps timeout 1800 openroad -no_init -exit -threads 2 flow/scripts/views.tcl
HANDOFF_FLAT_VIEW = VIEW_NETLIST=$(TOP_RESULTS)/6_final.v VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
	VIEW_PART="vps_tile $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef" VIEW_SDC=flow/constraints/leman_vps.sdc \
	VIEW_CELL=leman_vps timeout 1800 sta -no_init -no_splash -exit flow/scripts/views.tcl
# One SPEF a level serves every corner: the kit has one set of extraction
# rules, and sign-off's own SPEF of each corner is the same file.
HANDOFF_COPIES = $(TOP_RESULTS)/6_final.gds:leman_vps.gds $(TOP_RESULTS)/6_final.v:leman_vps.v \
	$(TOP_RESULTS)/6_final.spef:leman_vps.spef $(TILE_RESULTS)/6_final.v:vps_tile.v $(TILE_RESULTS)/6_final.spef:vps_tile.spef
# Waits for the jobs of one group and fails if any did.
handoff_wait = failed=0; for job in $(1); do wait $${job%%:*} || { echo "handoff-views: $${job\#*:} failed, see its log"; failed=1; }; done; \
	test $$failed -eq 0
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
	$(MAKE) --no-print-directory abstract-accept
# The views alone, from the built top (make signoff-steps runs this, so that
# no step calls the flow while others read its results). Three Liberty
# sessions and the LEF run side by side, then the two modes' SDC.
.PHONY: handoff-views
handoff-views:
	@mkdir -p $(HANDOFF); \
	ss_libs="$(call top_corner_libs,WC)"; tt_libs="$(call top_corner_libs,TC)"; ff_libs="$(call top_corner_libs,BC)"; \
	if [ -z "$$ss_libs" ] || [ -z "$$tt_libs" ] || [ -z "$$ff_libs" ]; then echo "handoff-views: no Liberty list from the platform"; exit 1; fi; \
	started=$$(date +%s); jobs=""; \
	for name in ss tt ff; do \
		case $$name in ss) libs=$$ss_libs; side=late;; tt) libs=$$tt_libs; side=late;; ff) libs=$$ff_libs; side=early;; esac; \
		VIEW_LIB_FILES="$$libs $(SRAM_LIBS)" VIEW_NAME=leman_vps_$$name VIEW_LIB=$(HANDOFF)/leman_vps_$$name.lib \
			VIEW_OUTPUT=$$side $(HANDOFF_FLAT_VIEW) > $(HANDOFF)/leman_vps_$$name.log 2>&1 & jobs="$$jobs $$!:$$name"; \
	done; \
	VIEW_LEF=$(HANDOFF)/leman_vps.lef VIEW_LEF_ACCESS=1 $(TOP_VIEW) > $(HANDOFF)/leman_vps_lef.log 2>&1 & jobs="$$jobs $$!:lef"; \
	$(call handoff_wait,$$jobs); \
	jobs=""; \
	for mode in func shift; do \
		VIEW_LIB_FILES="$$ss_libs $(SRAM_LIBS) $(TILE_VIEWS_DIR)/vps_tile_ss.lib" VIEW_MODE=$$mode \
			VIEW_SDC_OUT=$(HANDOFF)/leman_vps_$$mode.sdc $(TOP_VIEW) > $(HANDOFF)/leman_vps_$$mode.log 2>&1 & jobs="$$jobs $$!:$$mode"; \
	done; \
	$(call handoff_wait,$$jobs); \
	for copy in $(HANDOFF_COPIES); do cp $${copy%%:*} $(HANDOFF)/$${copy#*:} || exit 1; done; \
	python3 scripts/scan_description.py --tile $(HANDOFF)/vps_tile.v --top $(HANDOFF)/leman_vps.v \
		--liberty $(SCAN_LIBERTY) --out $(HANDOFF)/leman_vps_scan.txt || exit 1; \
	grep -h '^views: ' $(HANDOFF)/leman_vps_*.log; \
	echo "handoff-views: written to $(HANDOFF) in $$(( $$(date +%s) - started )) s"

# ABSTRACT ACCEPTANCE
# The chip owner's acceptance of the views in ACCEPT_VIEWS (default the
# hand-off): the LEF against the GDS, the Liberty at SS and FF against flat
# timing of the hand-off's netlists and SPEF, and four blocks in a trial
# floorplan at SS and FF in both modes (scripts/abstract_accept*.tcl and
# *.py). The flat figures are kept in ACCEPT_DIR and made again only when the
# hand-off's netlists or SPEF change. Every part runs, and make fails if any
# did.
ACCEPT_DIR ?= build/abstract_accept
ACCEPT_VIEWS ?= $(HANDOFF)
ACCEPT_OUT ?= $(ACCEPT_DIR)/out
ACCEPT_KIT = TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	CELL_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
accept_cells = $(wildcard $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_*.lib*) $(wildcard $(ASAP7_NLDM)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_*.lib*)
ACCEPT_FLAT_INPUTS = $(addprefix $(HANDOFF)/,leman_vps.v vps_tile.v leman_vps.spef vps_tile.spef)

$(ACCEPT_DIR)/flat_%.txt: $(ACCEPT_FLAT_INPUTS) scripts/abstract_accept_flat.tcl
	@mkdir -p $(ACCEPT_DIR)
	@libs="$(if $(filter ss,$*),$(call flat_libs,WC),$(call flat_libs,BC))"; test -n "$$libs" || { echo "no Liberty list from the platform"; exit 1; }; \
	THREADS=2 LIB_FILES="$$libs $(FLAT_SRAM_LIBS)" TOP_NETLIST=$(HANDOFF)/leman_vps.v TOP_SPEF=$(HANDOFF)/leman_vps.spef \
		TILE_NETLIST=$(HANDOFF)/vps_tile.v TILE_SPEF=$(HANDOFF)/vps_tile.spef FIGURES=$@.part \
		timeout 1800 sta -no_init -no_splash -exit scripts/abstract_accept_flat.tcl > $(ACCEPT_DIR)/flat_$*.log 2>&1 && mv $@.part $@ \
		|| { tail -5 $(ACCEPT_DIR)/flat_$*.log; echo "flat figures at $* failed"; exit 1; }

.PHONY: abstract-accept abstract-accept-cases
abstract-accept: $(ACCEPT_DIR)/flat_ss.txt $(ACCEPT_DIR)/flat_ff.txt
	@mkdir -p $(ACCEPT_OUT); started=$$(date +%s); failed=0; \
	$${PYTHON_EXE:?names no Python with the klayout module} scripts/abstract_accept_layout.py --lef $(ACCEPT_VIEWS)/leman_vps.lef --gds $(ACCEPT_VIEWS)/leman_vps.gds \
		--pins-table $(ACCEPT_OUT)/pins.rst > $(ACCEPT_OUT)/layout.log 2>&1 || failed=1; \
	for corner in ss ff; do \
		python3 scripts/abstract_accept_arcs.py --liberty $(ACCEPT_VIEWS)/leman_vps_$$corner.lib --flat $(ACCEPT_DIR)/flat_$$corner.txt \
			--corner $$corner --report $(ACCEPT_OUT)/arcs_$$corner.txt > $(ACCEPT_OUT)/arcs_$$corner.log 2>&1 || failed=1; \
	done; \
	for run in ss:SS:func ss:SS:shift ff:FF:func ff:FF:shift; do \
		corner=$${run%%:*}; rest=$${run#*:}; kit=$${rest%%:*}; mode=$${rest#*:}; \
		if [ $$corner = ss ]; then cells="$(call accept_cells,SS)"; else cells="$(call accept_cells,FF)"; fi; \
		HANDOFF=$(ACCEPT_VIEWS) CORNER=$$corner MODE=$$mode LIB_FILES="$$cells" OUT=$(ACCEPT_OUT) $(ACCEPT_KIT) \
			timeout 600 openroad -no_init -exit -threads 1 scripts/abstract_accept.tcl > $(ACCEPT_OUT)/trial_$${corner}_$$mode.log 2>&1 \
			|| failed=1; \
	done; \
	grep -h '^FAIL\|^abstract_accept[_a-z]*: .*\(PASS\|FAIL\)' $(ACCEPT_OUT)/*.log | head -60; \
	for log in $(ACCEPT_OUT)/layout.log $(ACCEPT_OUT)/arcs_ss.log $(ACCEPT_OUT)/arcs_ff.log $(ACCEPT_OUT)/trial_*.log; do \
		grep -q 'PASS' $$log || failed=1; \
	done; \
	echo "abstract-accept: $$([ $$failed -eq 0 ] && echo PASS || echo FAIL) in $$(( $$(date +%s) - started )) s, views in $(ACCEPT_VIEWS)"; \
	test $$failed -eq 0

# Each case is a sed script on one view, applied to a copy of the hand-off;
# the acceptance must fail on it with the line named.
ACCEPT_CASES = abstract_setup_arc:leman_vps_ss.lib:'^FAIL ss: s_vis_tdata\[5\] setup rise' \
	abstract_pin_moved:leman_vps.lef:'^FAIL layout: pin s_tab_tdata\[7\]:'
abstract-accept-cases: $(ACCEPT_DIR)/flat_ss.txt $(ACCEPT_DIR)/flat_ff.txt
	@for case in $(ACCEPT_CASES); do \
		name=$${case%%:*}; rest=$${case#*:}; view=$${rest%%:*}; expected=$${rest#*:}; \
		views=$(ACCEPT_DIR)/cases/$$name/views; rm -rf $$views; mkdir -p $$views; \
		for file in $(HANDOFF)/leman_vps.lef $(HANDOFF)/leman_vps_ss.lib $(HANDOFF)/leman_vps_ff.lib \
			$(HANDOFF)/leman_vps_func.sdc $(HANDOFF)/leman_vps_shift.sdc; do cp $$file $$views/ || exit 1; done; \
		ln -s $(abspath $(HANDOFF))/leman_vps.gds $$views/leman_vps.gds; \
		sed -f tests/cases/$$name.sed $(HANDOFF)/$$view > $$views/$$view; \
		if cmp -s $(HANDOFF)/$$view $$views/$$view; then echo "$$name: the recipe changed nothing"; exit 1; fi; \
		$(MAKE) --no-print-directory abstract-accept ACCEPT_VIEWS=$$views ACCEPT_DIR=$(ACCEPT_DIR) \
			ACCEPT_OUT=$(ACCEPT_DIR)/cases/$$name/out > $(ACCEPT_DIR)/cases/$$name/run.log 2>&1; status=$$?; \
		grep -h "$$expected" $(ACCEPT_DIR)/cases/$$name/out/*.log; tail -1 $(ACCEPT_DIR)/cases/$$name/run.log; \
		if [ $$status -ne 0 ] && grep -q "$$expected" $(ACCEPT_DIR)/cases/$$name/out/*.log; then echo "$$name: failed as it should"; \
		else echo "$$name: the acceptance did not fail on it, see $(ACCEPT_DIR)/cases/$$name/run.log"; exit 1; fi; \
	done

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
# SLICE REPORT
# The tile's slice report (flow/scripts/slice_report.tcl, which the flow runs
# after each placement and repair and the ECO after each round) on one stage,
# and its bad input: the same database with a sliced register moved out of
# its slice, on which the report must stop.
SLICE_REPORT = openroad -no_init -exit -threads $(NUM_CORES)
.PHONY: slice-report slice-report-cases
slice-report:
	@mkdir -p build/slice_report
	@echo "read_db $(TILE_RESULTS)/$(STAGE).odb; source flow/scripts/slice_report.tcl" > build/slice_report/$(STAGE).tcl
	@$(SLICE_REPORT) build/slice_report/$(STAGE).tcl > build/slice_report/$(STAGE).log 2>&1; \
	status=$$?; grep '^slice_report' build/slice_report/$(STAGE).log; \
	if [ $$status -eq 0 ] && grep -q 'registers inside their slices' build/slice_report/$(STAGE).log && ! grep -q 'outside their slices' build/slice_report/$(STAGE).log; \
	then echo "slice-report: $(STAGE) passed"; else tail -5 build/slice_report/$(STAGE).log; echo "slice-report: $(STAGE) FAILED"; exit 1; fi
slice-report-cases:
	@mkdir -p build/slice_report/cases
	@SLICE_SCRIPTS=flow/scripts CASE_SOURCE=$(TILE_RESULTS)/$(STAGE).odb CASE_OUT=build/slice_report/cases/moved.odb \
		openroad -no_init -exit tests/cases/slice_register_moved.tcl > build/slice_report/cases/case.log 2>&1 || \
		{ cat build/slice_report/cases/case.log; exit 1; }
	@echo "read_db build/slice_report/cases/moved.odb; source flow/scripts/slice_report.tcl" > build/slice_report/cases/report.tcl
	@$(SLICE_REPORT) build/slice_report/cases/report.tcl > build/slice_report/cases/report.log 2>&1; \
	status=$$?; if [ $$status -ne 0 ] && grep -q '^slice_report: 1 registers outside their slices' build/slice_report/cases/report.log; \
	then echo "slice_report: failed as it should"; else cat build/slice_report/cases/report.log; echo "slice_report: did not fail on a moved register"; exit 1; fi

# The top's bad input: its placed database with a mirrored SRAM turned.
# It needs a placed top, so it runs by hand and not in CI.
.PHONY: top-floorplan-cases
top-floorplan-cases:
	@mkdir -p build/floorplan_cases/top
	@CASE_SOURCE=$(TOP_RESULTS)/$(STAGE).odb CASE_OUT=build/floorplan_cases/top/turned.odb \
		openroad -no_init -exit tests/cases/floorplan_sram_turned.tcl > build/floorplan_cases/top/case.log 2>&1 || \
		{ cat build/floorplan_cases/top/case.log; exit 1; }
	@cp $(TOP_RESULTS)/$(STAGE).sdc build/floorplan_cases/top/turned.sdc 2>/dev/null || true
	@LEVEL=leman_vps RESULTS=build/floorplan_cases/top STAGE=turned $(FLOORPLAN_CHECK) > build/floorplan_cases/top/check.log 2>&1; \
	if grep -q '^FAIL macro .* is R180, not R0 or MY' build/floorplan_cases/top/check.log && grep -q 'check_floorplan: leman_vps FAILED' build/floorplan_cases/top/check.log; \
	then echo "check_floorplan: failed as it should"; else cat build/floorplan_cases/top/check.log; echo "check_floorplan: did not fail on a turned SRAM"; exit 1; fi
tile-image:
	mkdir -p build/images
	ODB=$(TILE_RESULTS)/$(STAGE).odb \
		IMAGE=$(CURDIR)/build/images/vps_tile_$(STAGE).png RESOLUTION=0.2 $(IMAGE)
top-image:
	mkdir -p build/images
	ODB=$(CURDIR)/build/leman_vps/results/asap7/leman_vps/base/$(STAGE).odb \
		IMAGE=$(CURDIR)/build/images/leman_vps_$(STAGE).png RESOLUTION=0.6 $(IMAGE)

# CONGESTION MAP
# The top's global route read from its guides, demand over tracks in 5 um
# bins, as build/images/leman_vps_grt_map.png and a summary. The GUI's own
# heat map cannot be saved in this install (GUI-0078). The cases are a map
# with an unreadable line, one with no bins, and a database with no guides
# (the tile's placement, GRT_CASE_ODB).
GRT_MAP = build/grt_map
GRT_CASE_ODB ?= $(TILE_RESULTS)/3_place.odb
.PHONY: top-grt-map grt-map-cases
top-grt-map:
	mkdir -p $(GRT_MAP) build/images
	GRT_ODB=$(TOP_RESULTS)/5_1_grt.odb GRT_MAP_BIN=5 GRT_MAP_CSV=$(GRT_MAP)/leman_vps_grt.csv \
		openroad -no_init -exit flow/scripts/grt_map.tcl > $(GRT_MAP)/map.log 2>&1 || { tail -5 $(GRT_MAP)/map.log; exit 1; }
	python3 scripts/grt_map.py $(GRT_MAP)/leman_vps_grt.csv build/images/leman_vps_grt_map.png "leman_vps global route" \
		| tee $(GRT_MAP)/summary.txt
grt-map-cases:
	@mkdir -p $(GRT_MAP)/cases
	@for case in grt_map_bad_line:'line 3 unreadable' grt_map_no_bins:'no bins in the map'; do \
		name=$${case%%:*}; expected=$${case#*:}; \
		if python3 scripts/grt_map.py tests/cases/$$name.csv $(GRT_MAP)/cases/$$name.png > $(GRT_MAP)/cases/$$name.log 2>&1; then \
			echo "$$name: the map did not fail"; exit 1; fi; \
		if grep -q "$$expected" $(GRT_MAP)/cases/$$name.log; then echo "$$name: failed as it should"; \
		else cat $(GRT_MAP)/cases/$$name.log; echo "$$name: failed for another reason"; exit 1; fi; \
	done
	@if GRT_ODB=$(GRT_CASE_ODB) GRT_MAP_BIN=5 GRT_MAP_CSV=$(GRT_MAP)/cases/no_guides.csv \
		openroad -no_init -exit flow/scripts/grt_map.tcl > $(GRT_MAP)/cases/no_guides.log 2>&1; then \
		echo "grt_map_no_guides: the map did not fail"; exit 1; fi; \
	if grep -q 'holds no route guides' $(GRT_MAP)/cases/no_guides.log; then echo "grt_map_no_guides: failed as it should"; \
	else cat $(GRT_MAP)/cases/no_guides.log; echo "grt_map_no_guides: failed for another reason"; exit 1; fi

# CONTINUOUS INTEGRATION
# Every step keeps its log and status in build/ci/steps. The independent parts
# run side by side: sign-off's RTL checks of both levels beside the flow. The
# flow takes the tile through global placement in a folder of its own, checks
# its floorplan and scan and runs sign-off's early checks on it, then writes
# views of the placed tile, against which the top is synthesized and checked
# early. A step whose input failed counts as failed. The last line gives the
# count, and make fails if any step did.
CI_STEPS = signoff_top signoff_tile xcheck feeder_rate tile_place tile_check tile_early tile_views top_synth top_early scan_in_paths vt_cases floorplan_cases slice_cases grt_map_cases
CI_LOG = build/ci/steps
CI_TILE = $(CURDIR)/build/ci/vps_tile
CI_RESULTS = $(CI_TILE)/results/asap7/vps_tile/base
CI_TOP = $(CURDIR)/build/ci/leman_vps
CI_TOP_RESULTS = $(CI_TOP)/results/asap7/leman_vps/base

ci_step = @mkdir -p $(CI_LOG); \
	if { $(2) ; } > $(CI_LOG)/$(1).log 2>&1; then result=passed; else result=failed; fi; \
	echo $$result > $(CI_LOG)/$(1).status; echo "ci: $(1) $$result"
ci_after = { grep -qx passed $(CI_LOG)/$(1).status || { echo "$(1) did not pass"; false; }; }

.PHONY: ci ci-flow ci-slice-cases ci-grt-map-cases ci-feeder-rate ci-floorplan-cases ci-vt-cases ci-scan-in-paths ci-xcheck ci-signoff-top ci-signoff-tile ci-tile-place ci-tile-check ci-tile-early ci-tile-views ci-top-synth ci-top-early
ci:
	rm -rf build/ci
	-$(MAKE) --no-print-directory -j 4 ci-signoff-top ci-signoff-tile ci-xcheck ci-feeder-rate ci-vt-cases ci-top-early ci-scan-in-paths ci-flow
	@passed=0; failed=0; for step in $(CI_STEPS); do \
		if grep -qsx passed $(CI_LOG)/$$step.status; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-signoff-top:
	$(call ci_step,signoff_top,signoff run signoff/leman_vps.toml --only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage --out build/ci/signoff_top -j 8)
ci-xcheck:
	$(call ci_step,xcheck,$(MAKE) --no-print-directory xcheck xcheck-cases SCAN_CHECK=build/ci/scan_check)
ci-feeder-rate:
	$(call ci_step,feeder_rate,$(MAKE) --no-print-directory feeder-rate feeder-rate-cases)
ci-vt-cases:
	$(call ci_step,vt_cases,$(MAKE) --no-print-directory vt-cases)
ci-signoff-tile:
	$(call ci_step,signoff_tile,signoff run signoff/vps_tile.toml --only lock$(comma)design$(comma)bench$(comma)coverage --out build/ci/signoff_tile -j 8)

ci-flow: ci-tile-check ci-tile-early ci-floorplan-cases ci-slice-cases ci-grt-map-cases
ci-tile-place:
	$(call ci_step,tile_place,rm -rf $(CI_TILE) && $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/vps_tile/config.mk WORK_HOME=$(CI_TILE) place)
ci-tile-check: ci-tile-place
	$(call ci_step,tile_check,$(call ci_after,tile_place) && LEVEL=vps_tile RESULTS=$(CI_RESULTS) $(FLOORPLAN_CHECK))
ci-floorplan-cases: ci-tile-place
	$(call ci_step,floorplan_cases,$(call ci_after,tile_place) && $(MAKE) --no-print-directory floorplan-cases TILE_RESULTS=$(CI_RESULTS) STAGE=3_place)
ci-slice-cases: ci-tile-place
	$(call ci_step,slice_cases,$(call ci_after,tile_place) && $(MAKE) --no-print-directory slice-report slice-report-cases TILE_RESULTS=$(CI_RESULTS) STAGE=3_place)
ci-grt-map-cases: ci-tile-place
	$(call ci_step,grt_map_cases,$(call ci_after,tile_place) && $(MAKE) --no-print-directory grt-map-cases GRT_CASE_ODB=$(CI_RESULTS)/3_place.odb)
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

# Per-hop delay and slew of the repeater stations at SS on the routed top
# (scripts/hop_table.tcl), the tiles read as their SS Liberty view.
HOP_DIR ?= build/hop_table
.PHONY: hop-table
hop-table:
	@mkdir -p $(HOP_DIR); libs="$(call flat_libs,WC)"; test -n "$$libs" || { echo "hop-table: no Liberty list from the platform"; exit 1; }; \
	LIB_FILES="$$libs $(FLAT_SRAM_LIBS) $(TILE_WORK)/views/vps_tile_ss.lib" TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
		SDC=flow/constraints/leman_vps.sdc HOP_OUT=$(HOP_DIR) timeout 1800 sta -no_init -no_splash -exit scripts/hop_table.tcl > $(HOP_DIR)/hop_table.log 2>&1 \
		|| { tail -5 $(HOP_DIR)/hop_table.log; exit 1; }; \
	grep -q '^hop_table: [1-9]' $(HOP_DIR)/hop_table.log || { tail -5 $(HOP_DIR)/hop_table.log; exit 1; }; \
	cat $(HOP_DIR)/summary.txt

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

# FEEDER RATE
# The bench's runs in Verilator with tb/vps_feeder_rate_check.sv bound into
# the top and tb/vps_feeder_check.sv into each feeder. The first watches the
# tiles' operand pins and the second the feeder's internal signals, which
# sign-off's bench may not reach, so both run here and not in the bench.
# Each run starts from random register values, as gate-level runs do, so a
# check that judged before the first reset would fire here. A run passes with
# exit status 0, the bench's BENCH PASS, no %Error and both feeders' lines
# printed by each check.
# Each case applies its sed script in tests/cases to every RTL file, builds
# with the changed copies and runs the bench test named after it, where the
# check named last (rate or check) must fail. The case's run goes on past
# the first error, because the check that fires first would otherwise hide
# the other.
FEEDER_RATE_DIR ?= build/feeder_rate
design_json = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
FEEDER_RATE_RTL = $(call design_json,*d["files"])
FEEDER_RATE_BENCH = $(call design_json,*d["bench"]["files"]) tb/vps_feeder_rate_check.sv tb/vps_feeder_check.sv
FEEDER_RATE_PERIOD = $(call design_json,d["clocks"][0]["period_ns"])
FEEDER_RATE_BUILD = verilator --binary --timing --x-initial unique -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--top-module $(call design_json,d["bench"]["top"]) -v $(XCHECK_CELLS) tb/xcheck_fakeram.sv
feeder_rate_passed = [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '%Error' $$log && \
	[ $$(grep -c '^feeder rate: feeder [0-9] sent' $$log) -eq 2 ] && \
	[ $$(grep -c '^feeder check: .*: judged' $$log) -eq 2 ]
FEEDER_RATE_CASES = feeder_rate_early_padding:one_source:rate feeder_rate_one_in_flight:workload:rate \
	feeder_check_credit_over:one_source:check

.PHONY: feeder-rate feeder-rate-cases
feeder-rate:
	@mkdir -p $(FEEDER_RATE_DIR)
	@$(FEEDER_RATE_BUILD) $(FEEDER_RATE_RTL) $(FEEDER_RATE_BENCH) --Mdir $(FEEDER_RATE_DIR)/obj -o bench \
		> $(FEEDER_RATE_DIR)/build.log 2>&1 || { tail -20 $(FEEDER_RATE_DIR)/build.log; echo "feeder-rate: the bench did not build"; exit 1; }
	@python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' > $(FEEDER_RATE_DIR)/runs.txt
	@failed=0; number=0; while read -r run; do \
		number=$$((number + 1)); log=$(FEEDER_RATE_DIR)/run_$$number.log; \
		$(FEEDER_RATE_DIR)/obj/bench $$run +verilator+rand+reset+2 +verilator+seed+$$number +period_ns=$(FEEDER_RATE_PERIOD) \
			> $$log 2>&1; status=$$?; \
		grep '^feeder \(rate\|check\): ' $$log | sed "s/^/$$run: /"; \
		if $(feeder_rate_passed); then :; else grep '%Error' $$log; echo "$$run: failed, see $$log"; failed=1; fi; \
	done < $(FEEDER_RATE_DIR)/runs.txt; \
	if [ $$number -gt 0 ] && [ $$failed -eq 0 ]; then echo "feeder-rate: passed $$number runs"; else echo "feeder-rate: FAILED"; exit 1; fi

feeder-rate-cases:
	@for case in $(FEEDER_RATE_CASES); do \
		name=$${case%%:*}; test=$${case#*:}; check=$${test#*:}; test=$${test%%:*}; \
		out=$(FEEDER_RATE_DIR)/cases/$$name; mkdir -p $$out/rtl; \
		sources=""; changed=0; \
		for file in $(FEEDER_RATE_RTL); do \
			sed -f tests/cases/$$name.sed $$file > $$out/$$file; \
			if cmp -s $$file $$out/$$file; then sources="$$sources $$file"; else sources="$$sources $$out/$$file"; changed=1; fi; \
		done; \
		if [ $$changed -eq 0 ]; then echo "$$name: the recipe changed nothing"; exit 1; fi; \
		$(FEEDER_RATE_BUILD) $$sources $(FEEDER_RATE_BENCH) --Mdir $$out/obj -o bench > $$out/build.log 2>&1 || \
			{ tail -20 $$out/build.log; echo "$$name: the bench did not build"; exit 1; }; \
		$$out/obj/bench +test=$$test +seed=1 +verilator+error+limit+1000000 +period_ns=$(FEEDER_RATE_PERIOD) > $$out/run.log 2>&1; \
		grep -m 2 "%Error.*feeder $$check: " $$out/run.log; \
		if grep -q "%Error.*feeder $$check: " $$out/run.log; then echo "$$name: failed as it should"; \
		else echo "$$name: the check did not fail, see $$out/run.log"; exit 1; fi; \
	done

# SIGN-OFF
# Both levels as make builds them, each a whole sign-off run, then the
# project's own checks on the same layout. The steps run side by side once
# the top is built (make signoff-steps runs them alone), the top's sign-off
# on SIGNOFF_TOP_JOBS threads and the tile's on SIGNOFF_TILE_JOBS. Every
# step runs, and make fails at the end if any did.
SIGNOFF_STEPS = handoff signoff_tile signoff_top scan_check feeder_rate scan_in_paths xcheck flat_timing tile_floorplan top_floorplan tile_slices tile_vt top_vt
SIGNOFF_LOG = build/signoff/steps
SIGNOFF_TOP_JOBS ?= 8
SIGNOFF_TILE_JOBS ?= 3
# SIGNOFF_FLAGS goes to both sign-off runs: the release gives
# '--record --release', which writes runs/signoff.csv and holds the
# release bars (nothing open).
SIGNOFF_FLAGS ?=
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
	$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff-views NUM_CORES=2 && \
		$(MAKE) --no-print-directory abstract-accept abstract-accept-cases)
signoff-step-feeder_rate:
	$(call signoff_step,feeder_rate,$(MAKE) --no-print-directory feeder-rate)
signoff-step-signoff_tile:
	$(call signoff_step,signoff_tile,signoff run signoff/vps_tile.toml -j $(SIGNOFF_TILE_JOBS) $(SIGNOFF_FLAGS))
# The top's levels check and its power read the tile's own sign-off run
# under build/signoff, which the tile's run empties first: the top's run
# waits for it.
signoff-step-signoff_top: signoff-step-signoff_tile
	$(call signoff_step,signoff_top,signoff run signoff/leman_vps.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS))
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
signoff-step-tile_slices:
	$(call signoff_step,tile_slices,$(MAKE) --no-print-directory slice-report STAGE=6_final NUM_CORES=1)
signoff-step-tile_vt:
	$(call signoff_step,tile_vt,$(MAKE) --no-print-directory tile-vt-share STAGE=6_final)
signoff-step-top_vt:
	$(call signoff_step,top_vt,$(MAKE) --no-print-directory top-vt-share STAGE=6_final)

# ECO
# A stage between detailed routing and the final stage at both levels (see
# flow/scripts/eco.tcl). It reads the routed database that the flow keeps as
# 5_3_fillcell.odb, writes 5_4_eco.odb and copies it over 5_route.odb, which
# the final stage reads. A new route therefore runs the ECO again, and
# FROM=eco runs it again alone.
# The ECO repairs hold only below ECO_HOLD_MARGIN, not the flow's margin: in
# tile-r4 the flow's 16 ps added 264 hold buffers where hold was already
# +11.3 ps at FF, and their routes left 86 violations.
# At the top the ECO runs on 8 threads and goes on to the final stage with up
# to 10 routing faults, so that sign-off, whose own routing check fails on
# any, reads the layout and lists them. It routes every signal net again
# (TOP_ECO_ROUTE_ALL, 64 minutes in top-r10): a route of the changed nets
# alone stalled on shorts against kept wires, at 481 violations in top-r10
# and at 187 (112 shorts) in top-r12, whose own route had been clean.
# TOP_ECO_ROUTE_ALL is the number of rounds that route every signal net: 2,
# since top-r13's round 2, routing its 679 hold cells' nets and their
# neighbours alone, stood at 856 violations from its fourth pass on.
ECO_THREADS ?= 4
ECO_HOLD_MARGIN ?= 6
TOP_ECO_THREADS ?= 8
TOP_ECO_ROUTE_ALL ?= 2
TOP_ECO_ALLOWED_VIOLATIONS ?= 10
# Delay-chain stages that the top's ECO takes out in round
# TOP_ECO_BYPASS_ROUND (eco.tcl, CHAIN STAGES), read on that layout's
# extraction, which a rebuild repeats: on top-r19's round-1 extraction
# axil_clk stood 116 ps after the register tree (59 ps a stage) and the
# crossing missed setup and hold. With axil_clock_1 out, round 2 ended at
# +11.69 ps setup (SS) and +0.84 ps hold (FF); without it, and with the
# strip's stage out as well, its repair stopped on GRT-0703.
TOP_ECO_BYPASS ?= axil_clock_1
TOP_ECO_BYPASS_ROUND ?= 2
# Port registers whose clock pins the top's ECO moves two buffers up their
# chain in round TOP_ECO_EARLIER_ROUND (eco.tcl, EARLIER REGISTERS): on
# top-r19's round-2 extraction u_regs.irq and strip_stage_rst_n, on the
# strip's chain, stood 55.0 ps (SS) and 65.7 ps (FF) after the port
# registers' mean, against sign-off's 47.15 ps. Round 3 runs for it after a
# clean round 2.
TOP_ECO_EARLIER ?= u_regs.irq strip_stage_rst_n
TOP_ECO_EARLIER_ROUND ?= 3
# Chain stages that round TOP_ECO_SLVT_ROUND swaps to SLVT (eco.tcl, FASTER
# STAGES): round 3's route of the strip's stage net ahead of the moved
# registers made the strip 13 ps slower at FF, so that they stood about
# 48.6 ps from the mean and the strip's later registers missed hold by
# 1.4 ps; three of its upstream stages in SLVT read 38.9 ps and +0.7 ps on
# round 3's extraction (scratch sessions).
TOP_ECO_SLVT ?= strip_clock_1 strip_clock_3 strip_clock_4
TOP_ECO_SLVT_ROUND ?= 4
# Clock nets that round TOP_ECO_REPEAT_ROUND splits with a repeater halfway
# (eco.tcl, REPEATERS): after round 4 the two moved registers at the far end
# of strip_clock_net_1 (139 um) read 88.6 ps of clock slew at TT against
# sign-off's 60; after round 5 the worst clock slew is 33.6 ps elsewhere.
TOP_ECO_REPEAT ?= strip_clock_net_1
TOP_ECO_REPEAT_ROUND ?= 5
ECO_ROUNDS ?= 2
TOP_ECO_ROUNDS ?= 5
# One session a round (flow/scripts/eco.tcl): each round writes 5_4_eco.odb,
# and 5_4_eco_next when the next round is to run. A later round that fails
# (a crash, as in top-r12) is dropped like one that leaves too many routing
# faults, and the round before it stays the result. $(1) is the level's
# flow, $(2) its results folder, $(3) more variables, $(4) the rounds.
ECO_RUN = HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl
define eco_rounds
	rm -f $(2)/5_4_eco_next $(2)/5_4_eco.odb
	for round in $$(seq 1 $(4)); do \
		rm -f $(2)/5_4_eco_next; \
		if ! $(1) $(3) ECO_ROUND=$$round ECO_ROUNDS=$(4) $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_r$$round; then \
			[ $$round -gt 1 ] || exit 1; \
			echo "eco: round $$round failed and is dropped; the result is round $$((round - 1))'s"; break; \
		fi; \
		[ -f $(2)/5_4_eco_next ] || break; \
	done; \
	[ -f $(2)/5_4_eco.odb ] && [ ! -f $(2)/5_4_eco_next ] || { echo "eco: no result, or more rounds wanted than the $(4) allowed"; exit 1; }
endef
ECO_FORCE = $(if $(filter eco,$(FROM)),rm -f $(1)/5_4_eco.odb)

# The final targets run the ECO first. FROM cleans the stages there, ahead of
# the route, and must not clean them again once the ECO has run, so the final
# targets' own CLEAN is emptied.
ECO_CLEAN := $(CLEAN)
tile-final top-final: CLEAN =
tile-final: tile-eco
top-final: top-eco

.PHONY: tile-eco top-eco
tile-eco:
	$(TILE_FLOW) $(ECO_CLEAN) route
	$(call ECO_FORCE,$(TILE_RESULTS))
	$(MAKE) --no-print-directory $(TILE_RESULTS)/5_4_eco.odb
top-eco:
	$(TOP_FLOW) $(ECO_CLEAN) route
	$(call ECO_FORCE,$(TOP_RESULTS))
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_4_eco.odb

$(TILE_RESULTS)/5_4_eco.odb: $(TILE_RESULTS)/5_3_fillcell.odb flow/scripts/eco.tcl
	$(call eco_rounds,$(TILE_FLOW),$(TILE_RESULTS),NUM_CORES=$(ECO_THREADS),$(ECO_ROUNDS))
	cp $@ $(TILE_RESULTS)/5_route.odb
$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_3_fillcell.odb flow/scripts/eco.tcl
	$(call eco_rounds,$(TOP_FLOW),$(TOP_RESULTS),NUM_CORES=$(TOP_ECO_THREADS) ECO_ROUTE_ALL=$(TOP_ECO_ROUTE_ALL) ECO_ALLOWED_VIOLATIONS=$(TOP_ECO_ALLOWED_VIOLATIONS) \
		ECO_BYPASS='$(TOP_ECO_BYPASS)' ECO_BYPASS_ROUND=$(TOP_ECO_BYPASS_ROUND) \
		ECO_EARLIER='$(TOP_ECO_EARLIER)' ECO_EARLIER_ROUND=$(TOP_ECO_EARLIER_ROUND) \
		ECO_SLVT='$(TOP_ECO_SLVT)' ECO_SLVT_ROUND=$(TOP_ECO_SLVT_ROUND) \
		ECO_REPEAT='$(TOP_ECO_REPEAT)' ECO_REPEAT_ROUND=$(TOP_ECO_REPEAT_ROUND),$(TOP_ECO_ROUNDS))
	cp $@ $(TOP_RESULTS)/5_route.odb
