# Top layout stages, from the synthesized netlist to the placed database

TOP_NETLIST ?= $(TOP_SYNTH_NETLIST)
TOP_SDC ?= $(TOP_FUNC_SDC)
TOP_SLICE_LEF ?= $(SLICE_BUILD)/sf_slice.lef
TOP_SLICE_LIB_SLOW ?= $(SLICE_BUILD)/sf_slice_slow.lib
TOP_SLICE_LIB_FAST ?= $(SLICE_BUILD)/sf_slice_fast.lib
TOP_SLICE_VIEWS = $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LIB_FAST)
TOP_ENV = LEVEL=sf_agent BUILD_DIR=$(TOP_BUILD) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
	SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB_SLOW=$(TOP_SLICE_LIB_SLOW) SLICE_LIB_FAST=$(TOP_SLICE_LIB_FAST)
TOP_STAGE = $(TOP_ENV) $(PNR) -exit -threads $(THREADS)
TOP_COMMON = flow/common.tcl flow/sf_agent/settings.tcl flow/sf_agent/slice_views.tcl $(TOP_SDC) $(TOP_SLICE_VIEWS)

.PHONY: sf_agent-floorplan sf_agent-pdn sf_agent-scan sf_agent-place sf_agent-picture sf_agent-early

sf_agent-floorplan: $(TOP_BUILD)/2_floorplan.odb
sf_agent-pdn: $(TOP_BUILD)/3_pdn.odb
sf_agent-scan: $(TOP_BUILD)/4_scan.odb
sf_agent-place: $(TOP_BUILD)/5_3_place.def
sf_agent-picture: $(TOP_BUILD)/sf_agent_placed.png

# Floorplan
$(TOP_BUILD)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_COMMON) flow/sf_agent/floorplan.tcl
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_STAGE) -log $(TOP_BUILD)/logs/2_floorplan.log flow/sf_agent/floorplan.tcl

# Power grid
$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_COMMON) flow/sf_agent/pdn.tcl
	$(TOP_STAGE) -log $(TOP_BUILD)/logs/3_pdn.log flow/sf_agent/pdn.tcl

# Scan flops
$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_COMMON) flow/scan_swap.tcl
	$(TOP_STAGE) -log $(TOP_BUILD)/logs/4_scan.log flow/scan_swap.tcl

# Global placement, scan chains, repair and detailed placement
$(TOP_BUILD)/5_1_gpl.odb $(TOP_BUILD)/5_2_stitched.odb $(TOP_BUILD)/5_3_place.odb $(TOP_BUILD)/5_3_place.def \
		$(TOP_BUILD)/5_3_place.v &: \
		$(TOP_BUILD)/4_scan.odb $(TOP_COMMON) flow/place.tcl flow/scan_stitch.tcl
	$(TOP_STAGE) -log $(TOP_BUILD)/logs/5_place.log flow/place.tcl

# Picture of the placed top, drawn by OpenROAD from the DEF
$(TOP_BUILD)/sf_agent_placed.png: $(TOP_BUILD)/5_3_place.def flow/sf_agent/picture.tcl
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/sf_agent/picture.tcl

# Sign-off's early checks on the placed DEF
sf_agent-early: $(TOP_BUILD)/5_3_place.def
	signoff run signoff/sf_agent.toml --early $<
