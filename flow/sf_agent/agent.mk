# Top layout stages, from the synthesized netlist to the placed database

TOP_NETLIST ?= $(TOP_SYNTH_NETLIST)
TOP_SDC ?= $(TOP_FUNC_SDC)
TOP_SLICE_LEF ?= $(SLICE_VIEW_DIR)/sf_slice.lef
TOP_SLICE_LIB_SLOW ?= $(SLICE_VIEW_DIR)/sf_slice_SS.lib
TOP_SLICE_LIB_FAST ?= $(SLICE_VIEW_DIR)/sf_slice_FF.lib
TOP_SLICE_VIEWS = $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LIB_FAST)
TOP_ENV = LEVEL=sf_agent BUILD_DIR=$(TOP_BUILD) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
	SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB_SLOW=$(TOP_SLICE_LIB_SLOW) SLICE_LIB_FAST=$(TOP_SLICE_LIB_FAST)
TOP_STAGE = $(TOP_ENV) $(PNR) -exit -threads $(THREADS)
TOP_COMMON = flow/common.tcl flow/sf_agent/settings.tcl flow/sf_agent/slice_views.tcl $(TOP_SDC) $(TOP_SLICE_VIEWS)
TOP_LEF_OPTIONS = $(SLICE_LEF_OPTIONS) --lef $(PLATFORM_LEF)/fakeregfile_32x46.lef --lef $(TOP_SLICE_LEF)

.PHONY: sf_agent-floorplan sf_agent-pdn sf_agent-scan sf_agent-place sf_agent-ir sf_agent-picture \
	sf_agent-check-floorplan sf_agent-early

CI_STEPS += sf_agent-place sf_agent-check-floorplan sf_agent-early

sf_agent-floorplan: $(TOP_BUILD)/2_floorplan.odb
sf_agent-pdn: $(TOP_BUILD)/3_pdn.odb
sf_agent-scan: $(TOP_BUILD)/4_scan.odb
sf_agent-place: $(TOP_BUILD)/5_3_place.def
sf_agent-picture: $(TOP_BUILD)/sf_agent_placed.png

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

# IR drop estimate of the placed top
sf_agent-ir: $(TOP_BUILD)/5_3_place.odb $(TOP_COMMON) flow/sf_agent/ir.tcl
	$(TOP_STAGE) -log $(TOP_BUILD)/logs/5_ir.log flow/sf_agent/ir.tcl

# Picture of the placed top, drawn by OpenROAD from the DEF
$(TOP_BUILD)/sf_agent_placed.png: $(TOP_BUILD)/5_3_place.def flow/sf_agent/picture.tcl
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/sf_agent/picture.tcl

# Floorplan and scan targets on the placed DEF
sf_agent-check-floorplan: $(TOP_BUILD)/5_3_place.def
	python3 scripts/check_floorplan.py --level sf_agent --def $< --settings flow/sf_agent/settings.tcl $(TOP_LEF_OPTIONS)

# Sign-off's early checks on the placed DEF
# The slice's views stand for the slices, so paths into and out of them are judged too.
sf_agent-early: $(TOP_BUILD)/5_3_place.def $(TOP_SLICE_VIEWS) $(SLICE_VIEW_DIR)/sf_slice_TT.lib
	signoff run signoff/sf_agent.toml -j $(THREADS) --early $< --out $(BUILD)/signoff/sf_agent.early

# Small copies of the layout pictures for the README
.PHONY: doc-pictures
doc-pictures: $(TOP_BUILD)/sf_agent_placed.png
	mkdir -p doc/images
	convert $(TOP_BUILD)/sf_agent_placed.png -resize 760x doc/images/sf_agent_placed.png
