# Layout stages of both levels, from the synthesized netlists to the placed databases, the routed slice and its views

BUILD ?= build
SLICE_BUILD ?= $(BUILD)/sf_slice
SLICE_NETLIST ?= $(SLICE_BUILD)/1_synth.v
SLICE_SDC ?= constraints/sf_slice.func.sdc
SLICE_STAGE = LEVEL=sf_slice BUILD_DIR=$(SLICE_BUILD) NETLIST=$(SLICE_NETLIST) SDC=$(SLICE_SDC) \
	$(PNR) -exit -threads $(THREADS)
SLICE_COMMON = flow/common.tcl flow/sf_slice/settings.tcl $(SLICE_SDC)
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
SLICE_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_LEF)/fakeram_256x64.lef
OPENROAD ?= openroad

# Routed slice, which sign-off reads and the views are written from
SLICE_FINAL_ODB = $(SLICE_BUILD)/8_final.odb
SLICE_FINAL_DEF = $(SLICE_BUILD)/final.def
SLICE_FINAL_NETLIST = $(SLICE_BUILD)/final.v
SLICE_FINAL_GDS = $(SLICE_BUILD)/final.gds

# Database that the slice's views are written from: the routed one, or the placed one where CI
# stops the slice at placement (make ci sets SLICE_VIEW_DB to 5_3_place.odb).
SLICE_VIEW_DB ?= $(SLICE_FINAL_ODB)

# Slice views for the top
# The top's synthesis and layout read the routed slice's views in place of the interim view.
SLICE_VIEW_DIR = $(SLICE_BUILD)/views
SLICE_VIEW_CORNERS = SS TT FF
SLICE_VIEW := $(SLICE_BUILD)/views/sf_slice_SS.lib

.PHONY: sf_slice-floorplan sf_slice-pdn sf_slice-scan sf_slice-place sf_slice-cts sf_slice-route sf_slice-final \
	sf_slice-views sf_slice-picture sf_slice-picture-clock sf_slice-check-floorplan sf_slice-early sf_slice-signoff test-check-floorplan

# Placed netlist for the equivalence proof, and the steps that CI adds
SLICE_EQUIV_NETLIST = $(SLICE_BUILD)/5_3_place.v
CI_STEPS += test-check-floorplan sf_slice-place sf_slice-check-floorplan sf_slice-early

sf_slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
sf_slice-pdn: $(SLICE_BUILD)/3_pdn.odb
sf_slice-scan: $(SLICE_BUILD)/4_scan.odb
sf_slice-place: $(SLICE_BUILD)/5_3_place.def
sf_slice-cts: $(SLICE_BUILD)/6_cts.odb
sf_slice-route: $(SLICE_BUILD)/7_2_route.odb
sf_slice-final: $(SLICE_FINAL_DEF) $(SLICE_FINAL_NETLIST) $(SLICE_FINAL_GDS)
sf_slice-views: $(SLICE_VIEW_DIR)/sf_slice.lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEW_DIR)/sf_slice_$(corner).lib)
sf_slice-picture: $(SLICE_BUILD)/sf_slice_placed.png
sf_slice-picture-clock: $(SLICE_BUILD)/sf_slice_clock_tree.png

# Stage stamps
# Each stage depends on a stamp of its inputs' content and the router's version, so that a stage is
# redone only when one of them changes.

# Floorplan
$(SLICE_BUILD)/2_floorplan.stamp: $(SLICE_NETLIST) FORCE
	$(call content_stamp,$(SLICE_NETLIST) $(SLICE_COMMON) flow/sf_slice/floorplan.tcl,$(PNR_VERSION))

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/2_floorplan.stamp
	mkdir -p $(SLICE_BUILD)/logs
	$(SLICE_STAGE) -log $(SLICE_BUILD)/logs/2_floorplan.log flow/sf_slice/floorplan.tcl

# Power grid
$(SLICE_BUILD)/3_pdn.stamp: $(SLICE_BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,$< $(SLICE_COMMON) flow/sf_slice/pdn.tcl,$(PNR_VERSION))

$(SLICE_BUILD)/3_pdn.odb: $(SLICE_BUILD)/3_pdn.stamp
	$(SLICE_STAGE) -log $(SLICE_BUILD)/logs/3_pdn.log flow/sf_slice/pdn.tcl

# Scan flops
$(SLICE_BUILD)/4_scan.stamp: $(SLICE_BUILD)/3_pdn.odb FORCE
	$(call content_stamp,$< $(SLICE_COMMON) flow/scan_swap.tcl,$(PNR_VERSION))

$(SLICE_BUILD)/4_scan.odb: $(SLICE_BUILD)/4_scan.stamp
	$(SLICE_STAGE) -log $(SLICE_BUILD)/logs/4_scan.log flow/scan_swap.tcl

# Global placement, scan chains, repair and detailed placement
$(SLICE_BUILD)/5_place.stamp: $(SLICE_BUILD)/4_scan.odb FORCE
	$(call content_stamp,$< $(SLICE_COMMON) flow/place.tcl flow/checks.tcl flow/scan_stitch.tcl,$(PNR_VERSION))

$(SLICE_BUILD)/5_1_gpl.odb $(SLICE_BUILD)/5_2_stitched.odb $(SLICE_BUILD)/5_3_place.odb $(SLICE_BUILD)/5_3_place.def \
		$(SLICE_BUILD)/5_3_place.v &: $(SLICE_BUILD)/5_place.stamp
	$(SLICE_STAGE) -log $(SLICE_BUILD)/logs/5_place.log flow/place.tcl
	$(STAGE_LOG_CHECK) $(SLICE_BUILD)/logs/5_place.log

# Clock tree, setup and hold repair
$(SLICE_BUILD)/6_cts.stamp: $(SLICE_BUILD)/5_3_place.odb FORCE
	$(call content_stamp,$< $(SLICE_COMMON) flow/checks.tcl flow/cts.tcl,$(PNR_VERSION))

$(SLICE_BUILD)/6_cts.odb: $(SLICE_BUILD)/6_cts.stamp
	$(SLICE_STAGE) -log $(SLICE_BUILD)/logs/6_cts.log flow/cts.tcl
	$(STAGE_LOG_CHECK) $(SLICE_BUILD)/logs/6_cts.log

# Global route with antenna repair, then detailed route
$(SLICE_BUILD)/7_route.stamp: $(SLICE_BUILD)/6_cts.odb FORCE
	$(call content_stamp,$< $(SLICE_COMMON) flow/checks.tcl flow/route.tcl,$(PNR_VERSION))

$(SLICE_BUILD)/7_1_grt.odb $(SLICE_BUILD)/7_2_route.odb &: $(SLICE_BUILD)/7_route.stamp
	$(SLICE_STAGE) -log $(SLICE_BUILD)/logs/7_route.log flow/route.tcl
	$(STAGE_LOG_CHECK) $(SLICE_BUILD)/logs/7_route.log

# Filler cells, the final DEF and the routed netlist

$(SLICE_BUILD)/8_final.stamp: $(SLICE_BUILD)/7_2_route.odb FORCE
	$(call content_stamp,$< $(SLICE_COMMON) flow/checks.tcl flow/final.tcl,$(PNR_VERSION))

$(SLICE_FINAL_ODB) $(SLICE_FINAL_DEF) $(SLICE_FINAL_NETLIST) &: $(SLICE_BUILD)/8_final.stamp
	$(SLICE_STAGE) -log $(SLICE_BUILD)/logs/8_final.log flow/final.tcl

# GDS: the platform's cell layouts merged with the routed DEF, the ways left as black boxes
PLATFORM_GDS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PLATFORM_LAYERS = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
KLAYOUT ?= klayout

$(SLICE_BUILD)/gds.stamp: $(SLICE_FINAL_DEF) FORCE
	$(call content_stamp,$< flow/merge_gds.py $(SLICE_LEFS) $(PLATFORM_GDS) $(PLATFORM_LAYERS),$(KLAYOUT) -v)

$(SLICE_FINAL_GDS): $(SLICE_BUILD)/gds.stamp
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(SLICE_FINAL_DEF) -rd top_cell=sf_slice \
		-rd lef_files="$(SLICE_LEFS)" -rd gds_files="$(PLATFORM_GDS)" -rd layer_file=$(PLATFORM_LAYERS) \
		-rd black_boxes="fakeram_256x64" -rd gds_file=$@ > $(SLICE_BUILD)/logs/9_gds.log 2>&1 \
		|| { tail -n 20 $(SLICE_BUILD)/logs/9_gds.log; exit 1; }

# Whole sign-off of the slice
sf_slice-signoff: $(SLICE_FINAL_DEF) $(SLICE_FINAL_GDS) $(SLICE_SYNTH_NETLIST)
	signoff run signoff/sf_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sf_slice

# Abstract LEF
$(SLICE_VIEW_DIR)/abstract.stamp: $(SLICE_VIEW_DB) FORCE
	$(call content_stamp,$< flow/common.tcl flow/sf_slice/settings.tcl flow/sf_slice/abstract.tcl,$(PNR_VERSION))

$(SLICE_VIEW_DIR)/sf_slice.lef: $(SLICE_VIEW_DIR)/abstract.stamp
	VIEW_DB=$(SLICE_VIEW_DB) $(SLICE_STAGE) -log $(SLICE_BUILD)/logs/6_abstract.log flow/sf_slice/abstract.tcl

# Timing views, one router session for each corner
$(SLICE_VIEW_DIR)/timing.stamp: $(SLICE_VIEW_DB) FORCE
	$(call content_stamp,$< $(SLICE_COMMON) flow/sf_slice/timing_view.tcl,$(PNR_VERSION))

$(SLICE_VIEW_DIR)/sf_slice_%.lib: $(SLICE_VIEW_DIR)/timing.stamp
	VIEW_DB=$(SLICE_VIEW_DB) VIEW_CORNER=$* $(SLICE_STAGE) -log $(SLICE_BUILD)/logs/6_view_$*.log flow/sf_slice/timing_view.tcl

# Picture of the placed slice, drawn by OpenROAD from the DEF
$(SLICE_BUILD)/sf_slice_placed.png: $(SLICE_BUILD)/5_3_place.def flow/sf_slice/picture.tcl
	LEVEL=sf_slice BUILD_DIR=$(SLICE_BUILD) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_splash -threads $(THREADS) flow/sf_slice/picture.tcl

# Picture of the routed slice's core clock tree, from the final DEF
$(SLICE_BUILD)/sf_slice_clock_tree.png: $(SLICE_FINAL_DEF) flow/sf_slice/picture_clock.tcl flow/clock_tree.tcl
	LEVEL=sf_slice BUILD_DIR=$(SLICE_BUILD) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_splash -threads $(THREADS) flow/sf_slice/picture_clock.tcl

# Floorplan and scan targets on the placed DEF
sf_slice-check-floorplan: $(SLICE_BUILD)/5_3_place.def
	python3 scripts/check_floorplan.py --level sf_slice --def $< --settings flow/sf_slice/settings.tcl $(SLICE_LEF_OPTIONS)

# Sign-off's early checks on the placed DEF
sf_slice-early: $(SLICE_BUILD)/5_3_place.def
	signoff run signoff/sf_slice.toml -j $(THREADS) --early $< --out $(BUILD)/signoff/sf_slice.early

# The floorplan check must reject its failing cases
# Arguments: level, DEF, LEF options, the checks that must fail (separated by |), each a name or a whole line.
define floorplan_rejects
	@python3 scripts/check_floorplan.py --level $(1) --def $(2) --settings flow/$(1)/settings.tcl $(3) \
		> $(BUILD)/test_check_floorplan_$(1).log; \
	status=$$?; \
	cat $(BUILD)/test_check_floorplan_$(1).log; \
	missing=""; \
	for check in "$(subst |," ",$(4))"; do \
		grep -qE "^FAIL $$check(:|$$)" $(BUILD)/test_check_floorplan_$(1).log || missing="$$missing, $$check"; \
	done; \
	if [ $$status -eq 1 ] && [ -z "$$missing" ]; then \
		echo "PASS: the floorplan check rejects $(2)"; \
	else \
		echo "FAIL: the floorplan check did not reject $(2) (exit $$status, passed$$missing)"; \
		exit 1; \
	fi
endef

SLICE_LEF_OPTIONS = $(foreach lef,$(SLICE_LEFS),--lef $(lef))

test-check-floorplan:
	@mkdir -p $(BUILD)
	$(call floorplan_rejects,sf_slice,tests/cases/check_floorplan_bad_slice.def,$(SLICE_LEF_OPTIONS),macro columns|scan coverage)
	$(call floorplan_rejects,sf_agent,tests/cases/check_floorplan_bad_agent.def,$(SLICE_LEF_OPTIONS),keep-out|pin sides|routing layers: beyond the limits: signal M8)

include flow/sf_agent/agent.mk

# Stage checks must stop a damaged database and a log with an unmatched constraint
.PHONY: test-check-stage
CI_STEPS += test-check-stage

test-check-stage: $(SLICE_BUILD)/5_3_place.odb
	PLACED_DB=$(SLICE_BUILD)/5_3_place.odb $(PNR) -exit -threads $(THREADS) \
		tests/cases/stage_checks_bad.tcl > $(BUILD)/test_check_stage.log 2>&1; \
	status=$$?; grep -E "^(check_|PASS|FAIL)" $(BUILD)/test_check_stage.log; [ $$status -eq 0 ]
	if $(STAGE_LOG_CHECK) tests/cases/stage_log/unmatched_port.log; then \
		echo "FAIL: the log check passed an unmatched constraint"; exit 1; \
	else \
		echo "PASS: the log check stops an unmatched constraint"; \
	fi

include flow/checks.mk
include flow/powerup.mk
include flow/sf_agent_eco/eco.mk
include flow/sf_agent_reset_eco/reset_eco.mk
include flow/counter_edges.mk
