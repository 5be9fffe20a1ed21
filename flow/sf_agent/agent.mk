# Top layout stages, from the synthesized netlist to the routed database, its GDS and views

TOP_NETLIST ?= $(TOP_SYNTH_NETLIST)
TOP_SDC ?= $(TOP_FUNC_SDC)
TOP_SLICE_LEF ?= $(SLICE_VIEW_DIR)/sf_slice.lef
TOP_SLICE_LIB_SLOW ?= $(SLICE_VIEW_DIR)/sf_slice_SS.lib
TOP_SLICE_LIB_TYPICAL ?= $(SLICE_VIEW_DIR)/sf_slice_TT.lib
TOP_SLICE_LIB_FAST ?= $(SLICE_VIEW_DIR)/sf_slice_FF.lib
TOP_SLICE_VIEWS = $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LIB_FAST)
TOP_ENV = LEVEL=sf_agent BUILD_DIR=$(TOP_BUILD) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
	SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB_SLOW=$(TOP_SLICE_LIB_SLOW) SLICE_LIB_TYPICAL=$(TOP_SLICE_LIB_TYPICAL) \
	SLICE_LIB_FAST=$(TOP_SLICE_LIB_FAST)
TOP_STAGE = $(TOP_ENV) $(PNR) -exit -threads $(THREADS)
TOP_COMMON = flow/common.tcl flow/sf_agent/settings.tcl flow/sf_agent/slice_views.tcl $(TOP_SDC) $(TOP_SLICE_VIEWS)
TOP_LEF_OPTIONS = $(SLICE_LEF_OPTIONS) --lef $(PLATFORM_LEF)/fakeregfile_32x46.lef --lef $(TOP_SLICE_LEF)

.PHONY: sf_agent-floorplan sf_agent-pdn sf_agent-scan sf_agent-place sf_agent-cts sf_agent-route sf_agent-eco sf_agent-final \
	sf_agent-views sf_agent-signoff flat-timing sf_agent-ir sf_agent-picture sf_agent-picture-routed sf_agent-picture-clock \
	sf_agent-check-floorplan sf_agent-early

# Routed top, which sign-off reads and the views are written from
TOP_FINAL_ODB = $(TOP_BUILD)/8_final.odb
TOP_FINAL_DEF = $(TOP_BUILD)/final.def
TOP_FINAL_NETLIST = $(TOP_BUILD)/final.v
TOP_FINAL_SPEF = $(TOP_BUILD)/final.spef
TOP_FINAL_GDS = $(TOP_BUILD)/final.gds
SLICE_FINAL_SPEF = $(SLICE_BUILD)/final.spef
TOP_VIEW_DIR = $(TOP_BUILD)/views
TOP_VIEW_CORNERS = SS TT FF

CI_STEPS += sf_agent-place sf_agent-check-floorplan sf_agent-early

sf_agent-floorplan: $(TOP_BUILD)/2_floorplan.odb
sf_agent-pdn: $(TOP_BUILD)/3_pdn.odb
sf_agent-scan: $(TOP_BUILD)/4_scan.odb
sf_agent-place: $(TOP_BUILD)/5_3_place.def
sf_agent-cts: $(TOP_BUILD)/6_cts.odb
sf_agent-route: $(TOP_BUILD)/7_2_route.odb
sf_agent-eco: $(TOP_BUILD)/7_3_eco.odb
sf_agent-final: $(TOP_FINAL_DEF) $(TOP_FINAL_NETLIST) $(TOP_FINAL_GDS)
sf_agent-views: $(TOP_VIEW_DIR)/sf_agent.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEW_DIR)/sf_agent_$(corner).lib)
sf_agent-picture: $(TOP_BUILD)/sf_agent_placed.png
sf_agent-picture-routed: $(TOP_BUILD)/sf_agent_routed.png $(TOP_BUILD)/sf_agent_spine_east.png
sf_agent-picture-clock: $(TOP_BUILD)/sf_agent_clock_tree.png

# Floorplan
$(TOP_BUILD)/2_floorplan.stamp: $(TOP_NETLIST) $(TOP_SLICE_VIEWS) FORCE
	$(call content_stamp,$(TOP_NETLIST) $(TOP_COMMON) flow/sf_agent/floorplan.tcl,$(PNR_VERSION))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.stamp
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_STAGE) -log $(TOP_BUILD)/logs/2_floorplan.log flow/sf_agent/floorplan.tcl

# Power grid
$(TOP_BUILD)/3_pdn.stamp: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,$< $(TOP_COMMON) flow/sf_agent/pdn.tcl,$(PNR_VERSION))

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.stamp
	$(TOP_STAGE) -log $(TOP_BUILD)/logs/3_pdn.log flow/sf_agent/pdn.tcl

# Scan flops
$(TOP_BUILD)/4_scan.stamp: $(TOP_BUILD)/3_pdn.odb FORCE
	$(call content_stamp,$< $(TOP_COMMON) flow/scan_swap.tcl,$(PNR_VERSION))

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/4_scan.stamp
	$(TOP_STAGE) -log $(TOP_BUILD)/logs/4_scan.log flow/scan_swap.tcl

# Global placement, scan chains, repair and detailed placement
$(TOP_BUILD)/5_place.stamp: $(TOP_BUILD)/4_scan.odb FORCE
	$(call content_stamp,$< $(TOP_COMMON) flow/place.tcl flow/checks.tcl flow/scan_stitch.tcl,$(PNR_VERSION))

$(TOP_BUILD)/5_1_gpl.odb $(TOP_BUILD)/5_2_stitched.odb $(TOP_BUILD)/5_3_place.odb $(TOP_BUILD)/5_3_place.def \
		$(TOP_BUILD)/5_3_place.v &: $(TOP_BUILD)/5_place.stamp
	$(TOP_STAGE) -log $(TOP_BUILD)/logs/5_place.log flow/place.tcl
	$(STAGE_LOG_CHECK) $(TOP_BUILD)/logs/5_place.log

# Clock tree, setup and hold repair
$(TOP_BUILD)/6_cts.stamp: $(TOP_BUILD)/5_3_place.odb FORCE
	$(call content_stamp,$< $(TOP_COMMON) flow/checks.tcl flow/cts.tcl flow/sf_agent/clock_trunk.tcl,$(PNR_VERSION))

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/6_cts.stamp
	$(TOP_STAGE) -log $(TOP_BUILD)/logs/6_cts.log flow/cts.tcl
	$(STAGE_LOG_CHECK) $(TOP_BUILD)/logs/6_cts.log

# Global route with antenna repair, then detailed route, and the keep-out left clear
$(TOP_BUILD)/7_route.stamp: $(TOP_BUILD)/6_cts.odb FORCE
	$(call content_stamp,$< $(TOP_COMMON) flow/checks.tcl flow/route.tcl flow/sf_agent/keepout_check.tcl,$(PNR_VERSION))

$(TOP_BUILD)/7_1_grt.odb $(TOP_BUILD)/7_2_route.odb &: $(TOP_BUILD)/7_route.stamp
	$(TOP_STAGE) -log $(TOP_BUILD)/logs/7_route.log flow/route.tcl
	$(STAGE_LOG_CHECK) $(TOP_BUILD)/logs/7_route.log
	PHYSICAL_DB=$(TOP_BUILD)/7_2_route.odb $(TOP_STAGE) -log $(TOP_BUILD)/logs/7_keepout.log \
		flow/sf_agent/keepout_check.tcl

# Hold ECO on the routed top: the input ports' paths that flat timing finds short
$(TOP_BUILD)/7_3_eco.stamp: $(TOP_BUILD)/7_2_route.odb FORCE
	$(call content_stamp,$< $(TOP_COMMON) flow/checks.tcl flow/eco.tcl flow/sf_agent/keepout_check.tcl,$(PNR_VERSION))

$(TOP_BUILD)/7_3_eco.odb: $(TOP_BUILD)/7_3_eco.stamp
	$(TOP_STAGE) -log $(TOP_BUILD)/logs/7_3_eco.log flow/eco.tcl
	$(STAGE_LOG_CHECK) $(TOP_BUILD)/logs/7_3_eco.log
	PHYSICAL_DB=$(TOP_BUILD)/7_3_eco.odb $(TOP_STAGE) -log $(TOP_BUILD)/logs/7_3_keepout.log \
		flow/sf_agent/keepout_check.tcl

# Filler cells, the final DEF and the routed netlist
$(TOP_BUILD)/8_final.stamp: $(TOP_BUILD)/7_3_eco.odb FORCE
	$(call content_stamp,$< $(TOP_COMMON) flow/checks.tcl flow/final.tcl,$(PNR_VERSION))

$(TOP_FINAL_ODB) $(TOP_FINAL_DEF) $(TOP_FINAL_NETLIST) $(TOP_FINAL_SPEF) &: $(TOP_BUILD)/8_final.stamp
	ROUTED_DB=7_3_eco.odb $(TOP_STAGE) -log $(TOP_BUILD)/logs/8_final.log flow/final.tcl

# GDS: the platform's cell layouts and the slice's own GDS merged with the routed DEF
# The slices stay instances of the slice's GDS cell; the memories inside it and the payload macros
# have no layout.
TOP_GDS_LEFS = $(SLICE_LEFS) $(PLATFORM_LEF)/fakeregfile_32x46.lef $(TOP_SLICE_LEF)

$(TOP_BUILD)/gds.stamp: $(TOP_FINAL_DEF) $(SLICE_FINAL_GDS) FORCE
	$(call content_stamp,$< $(SLICE_FINAL_GDS) flow/merge_gds.py $(TOP_GDS_LEFS) $(PLATFORM_GDS) $(PLATFORM_LAYERS),$(KLAYOUT) -v)

$(TOP_FINAL_GDS): $(TOP_BUILD)/gds.stamp
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(TOP_FINAL_DEF) -rd top_cell=sf_agent \
		-rd lef_files="$(TOP_GDS_LEFS)" -rd gds_files="$(PLATFORM_GDS)" -rd layer_file=$(PLATFORM_LAYERS) \
		-rd block_gds_files="$(SLICE_FINAL_GDS)" -rd black_boxes="fakeram_256x64 fakeregfile_32x46" \
		-rd gds_file=$@ > $(TOP_BUILD)/logs/9_gds.log 2>&1 \
		|| { tail -n 20 $(TOP_BUILD)/logs/9_gds.log; exit 1; }

# Hand-off views of the routed top: abstract LEF, and Liberty at each corner in a session of its own
$(TOP_VIEW_DIR)/abstract.stamp: $(TOP_FINAL_ODB) FORCE
	$(call content_stamp,$< $(TOP_COMMON) flow/sf_agent/abstract.tcl,$(PNR_VERSION))

$(TOP_VIEW_DIR)/sf_agent.lef: $(TOP_VIEW_DIR)/abstract.stamp
	$(TOP_STAGE) -log $(TOP_BUILD)/logs/9_abstract.log flow/sf_agent/abstract.tcl

$(TOP_VIEW_DIR)/timing.stamp: $(TOP_FINAL_ODB) $(TOP_SLICE_LIB_TYPICAL) FORCE
	$(call content_stamp,$< $(TOP_COMMON) $(TOP_SLICE_LIB_TYPICAL) flow/sf_agent/timing_view.tcl,$(PNR_VERSION))

$(TOP_VIEW_DIR)/sf_agent_%.lib: $(TOP_VIEW_DIR)/timing.stamp
	VIEW_CORNER=$* $(TOP_STAGE) -log $(TOP_BUILD)/logs/9_view_$*.log flow/sf_agent/timing_view.tcl

# Whole sign-off of the top
sf_agent-signoff: $(TOP_FINAL_DEF) $(TOP_FINAL_GDS) $(TOP_SYNTH_NETLIST) sf_slice-views
	signoff run signoff/sf_agent.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sf_agent

# Flat timing of both levels from their final netlists and parasitics, one session for each mode
FLAT_TIMING_MODES = func shift

flat-timing: $(TOP_FINAL_NETLIST) $(TOP_FINAL_SPEF) $(SLICE_FINAL_NETLIST) $(SLICE_FINAL_SPEF)
	mkdir -p $(TOP_BUILD)/flat
	rm -f $(TOP_BUILD)/flat/summary_*.txt
	for mode in $(FLAT_TIMING_MODES); do \
		FLAT_MODE=$$mode TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_SPEF=$(TOP_FINAL_SPEF) \
		SLICE_NETLIST=$(SLICE_FINAL_NETLIST) SLICE_SPEF=$(SLICE_FINAL_SPEF) REPORT_DIR=$(TOP_BUILD)/flat \
		$(PNR) -exit -threads $(THREADS) -log $(TOP_BUILD)/flat/$$mode.log flow/flat_timing.tcl || exit 1; \
	done
	cat $(TOP_BUILD)/flat/summary_*.txt

# IR drop estimate of the placed top
sf_agent-ir: $(TOP_BUILD)/5_3_place.odb $(TOP_COMMON) flow/sf_agent/ir.tcl
	$(TOP_STAGE) -log $(TOP_BUILD)/logs/5_ir.log flow/sf_agent/ir.tcl

# Picture of the placed top, drawn by OpenROAD from the DEF
$(TOP_BUILD)/sf_agent_placed.png: $(TOP_BUILD)/5_3_place.def flow/sf_agent/picture.tcl
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/sf_agent/picture.tcl

# Pictures of the routed top from the final DEF: signal wires of the whole die and of the spine's
# east half, and the core clock tree
$(TOP_BUILD)/sf_agent_routed.png $(TOP_BUILD)/sf_agent_spine_east.png &: $(TOP_FINAL_DEF) flow/sf_agent/picture_routed.tcl
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/sf_agent/picture_routed.tcl

$(TOP_BUILD)/sf_agent_clock_tree.png: $(TOP_FINAL_DEF) flow/sf_agent/picture_clock.tcl flow/clock_tree.tcl
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/sf_agent/picture_clock.tcl

# Floorplan and scan targets on the placed DEF
sf_agent-check-floorplan: $(TOP_BUILD)/5_3_place.def
	python3 scripts/check_floorplan.py --level sf_agent --def $< --settings flow/sf_agent/settings.tcl $(TOP_LEF_OPTIONS)

# Sign-off's early checks on the placed DEF
# The slice's views stand for the slices, so paths into and out of them are judged too.
sf_agent-early: $(TOP_BUILD)/5_3_place.def $(TOP_SLICE_VIEWS) $(SLICE_VIEW_DIR)/sf_slice_TT.lib
	signoff run signoff/sf_agent.toml -j $(THREADS) --early $< --out $(BUILD)/signoff/sf_agent.early

# Small copies of the layout pictures for the README and the hand-off note
.PHONY: doc-pictures
doc-pictures: $(TOP_BUILD)/sf_agent_placed.png $(TOP_FINAL_DEF) $(SLICE_BUILD)/sf_slice_placed.png \
		$(TOP_BUILD)/sf_agent_routed.png $(TOP_BUILD)/sf_agent_spine_east.png $(TOP_BUILD)/sf_agent_clock_tree.png \
		$(SLICE_BUILD)/sf_slice_clock_tree.png
	mkdir -p doc/images
	convert $(SLICE_BUILD)/sf_slice_placed.png -resize 320x doc/images/sf_slice_placed.png
	convert $(TOP_BUILD)/sf_agent_placed.png -resize 760x doc/images/sf_agent_placed.png
	convert $(TOP_BUILD)/sf_agent_routed.png -resize 760x -strip -colors 256 PNG8:doc/images/sf_agent_routed.png
	convert $(TOP_BUILD)/sf_agent_spine_east.png -resize 760x -strip -colors 256 PNG8:doc/images/sf_agent_spine_east.png
	convert $(TOP_BUILD)/sf_agent_clock_tree.png -strip -colors 256 PNG8:doc/images/sf_agent_clock_tree.png
	convert $(SLICE_BUILD)/sf_slice_clock_tree.png -strip -colors 256 PNG8:doc/images/sf_slice_clock_tree.png
	python3 scripts/congestion_map.py --def $(TOP_FINAL_DEF) --report $(TOP_BUILD)/reports/7_1_congestion.rpt \
		--lef $(SLICE_VIEW_DIR)/sf_slice.lef --lef $(PLATFORM_LEF)/fakeregfile_32x46.lef --out doc/images/sf_agent_congestion.png

# Raw reset pins in functional mode reach only the first stages of their synchronizers
.PHONY: reset-paths test-reset-paths
RESET_PATHS_BUILD = $(BUILD)/own_checks/reset_paths
reset_paths = RESET_NETLIST=$(1) RESET_SDC=$(2) RESET_TOP=sf_agent RESET_BLOCK_LEFS="$(3)" RESET_BLOCK_LIBS="$(4)" \
	timeout 600 $(PNR) -exit -threads $(THREADS) -log $(5) flow/reset_paths.tcl > /dev/null 2>&1

reset-paths: $(TOP_SYNTH_NETLIST) $(TOP_FUNC_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SLOW)
	@mkdir -p $(RESET_PATHS_BUILD)
	@$(call reset_paths,$(TOP_SYNTH_NETLIST),$(TOP_FUNC_SDC),$(TOP_SLICE_LEF),$(TOP_SLICE_LIB_SLOW),$(RESET_PATHS_BUILD)/top.log) \
		; status=$$?; grep -E '^(FAIL|RESET PATHS|reset paths)' $(RESET_PATHS_BUILD)/top.log; \
		if [ $$status -ne 0 ] || ! grep -q '^RESET PATHS PASS' $(RESET_PATHS_BUILD)/top.log; then \
			grep -q '^RESET PATHS' $(RESET_PATHS_BUILD)/top.log || tail -n 5 $(RESET_PATHS_BUILD)/top.log; \
			echo "FAIL: reset paths of sf_agent"; exit 1; fi
	@echo "PASS: reset pins reach only their synchronizers in sf_agent"

test-reset-paths:
	@mkdir -p $(RESET_PATHS_BUILD)
	@if $(call reset_paths,tests/cases/reset_paths/raw_reset_to_register.v,tests/cases/reset_paths/raw_reset_to_register.sdc,,,$(RESET_PATHS_BUILD)/bad.log); then \
		cat $(RESET_PATHS_BUILD)/bad.log; echo "FAIL: reset-paths passed its bad input"; exit 1; \
	elif grep -q '^FAIL: core_rst_n reaches data_register/D' $(RESET_PATHS_BUILD)/bad.log; then \
		grep -m 2 -E '^(FAIL|RESET PATHS)' $(RESET_PATHS_BUILD)/bad.log; echo "PASS: reset-paths fails on its bad input"; \
	else \
		tail -n 20 $(RESET_PATHS_BUILD)/bad.log; echo "FAIL: reset-paths failed on its bad input without the expected report"; exit 1; \
	fi

CI_STEPS += reset-paths test-reset-paths

# Flat timing must reject a period it cannot meet
.PHONY: test-flat-timing
test-flat-timing: $(TOP_FINAL_NETLIST) $(TOP_FINAL_SPEF) $(SLICE_FINAL_NETLIST) $(SLICE_FINAL_SPEF)
	mkdir -p $(TOP_BUILD)/flat_bad
	if FLAT_MODE=func FLAT_SDC=tests/cases/flat_timing/func_period_1000.sdc TOP_NETLIST=$(TOP_FINAL_NETLIST) \
		TOP_SPEF=$(TOP_FINAL_SPEF) SLICE_NETLIST=$(SLICE_FINAL_NETLIST) SLICE_SPEF=$(SLICE_FINAL_SPEF) \
		REPORT_DIR=$(TOP_BUILD)/flat_bad $(PNR) -exit -threads $(THREADS) -log $(TOP_BUILD)/flat_bad/func.log \
		flow/flat_timing.tcl > /dev/null 2>&1; then \
		echo "FAIL: flat timing passed a 1.0 ns core_clk"; exit 1; \
	else \
		grep -h "negative slack" $(TOP_BUILD)/flat_bad/func.log; \
		echo "PASS: flat timing rejects a 1.0 ns core_clk"; \
	fi
	if FLAT_MODE=func FLAT_SDC=tests/cases/flat_timing/func_slice_tree_slow.sdc TOP_NETLIST=$(TOP_FINAL_NETLIST) \
		TOP_SPEF=$(TOP_FINAL_SPEF) SLICE_NETLIST=$(SLICE_FINAL_NETLIST) SLICE_SPEF=$(SLICE_FINAL_SPEF) \
		REPORT_DIR=$(TOP_BUILD)/flat_bad $(PNR) -exit -threads $(THREADS) -log $(TOP_BUILD)/flat_bad/func_tree.log \
		flow/flat_timing.tcl > /dev/null 2>&1 || ! grep -q "insertion of the slices" $(TOP_BUILD)/flat_bad/func_tree.log; then \
		echo "FAIL: flat timing passed slices clocked far after the top"; exit 1; \
	else \
		grep -h "insertion of the slices" $(TOP_BUILD)/flat_bad/func_tree.log; \
		echo "PASS: flat timing rejects slices clocked far after the top"; \
	fi
