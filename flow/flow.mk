# Slice layout stages, from the synthesized netlist to the placed database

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

.PHONY: sf_slice-floorplan sf_slice-pdn sf_slice-scan sf_slice-place sf_slice-picture sf_slice-check-floorplan \
	sf_slice-early test-check-floorplan

# Placed netlist for the equivalence proof, and the steps that CI adds
SLICE_EQUIV_NETLIST = $(SLICE_BUILD)/5_3_place.v
CI_STEPS += test-check-floorplan sf_slice-place sf_slice-check-floorplan

sf_slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
sf_slice-pdn: $(SLICE_BUILD)/3_pdn.odb
sf_slice-scan: $(SLICE_BUILD)/4_scan.odb
sf_slice-place: $(SLICE_BUILD)/5_3_place.def
sf_slice-picture: $(SLICE_BUILD)/sf_slice_placed.png

# Floorplan
$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_NETLIST) $(SLICE_COMMON) flow/sf_slice/floorplan.tcl
	mkdir -p $(SLICE_BUILD)/logs
	$(SLICE_STAGE) -log $(SLICE_BUILD)/logs/2_floorplan.log flow/sf_slice/floorplan.tcl

# Power grid
$(SLICE_BUILD)/3_pdn.odb: $(SLICE_BUILD)/2_floorplan.odb $(SLICE_COMMON) flow/sf_slice/pdn.tcl
	$(SLICE_STAGE) -log $(SLICE_BUILD)/logs/3_pdn.log flow/sf_slice/pdn.tcl

# Scan flops
$(SLICE_BUILD)/4_scan.odb: $(SLICE_BUILD)/3_pdn.odb $(SLICE_COMMON) flow/scan_swap.tcl
	$(SLICE_STAGE) -log $(SLICE_BUILD)/logs/4_scan.log flow/scan_swap.tcl

# Global placement, scan chains, repair and detailed placement
$(SLICE_BUILD)/5_1_gpl.odb $(SLICE_BUILD)/5_2_stitched.odb $(SLICE_BUILD)/5_3_place.odb $(SLICE_BUILD)/5_3_place.def \
		$(SLICE_BUILD)/5_3_place.v &: \
		$(SLICE_BUILD)/4_scan.odb $(SLICE_COMMON) flow/place.tcl flow/scan_stitch.tcl
	$(SLICE_STAGE) -log $(SLICE_BUILD)/logs/5_place.log flow/place.tcl

# Picture of the placed slice, drawn by OpenROAD from the DEF
$(SLICE_BUILD)/sf_slice_placed.png: $(SLICE_BUILD)/5_3_place.def flow/sf_slice/picture.tcl
	LEVEL=sf_slice BUILD_DIR=$(SLICE_BUILD) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_splash -threads $(THREADS) flow/sf_slice/picture.tcl

# Floorplan and scan targets on the placed DEF
sf_slice-check-floorplan: $(SLICE_BUILD)/5_3_place.def
	python3 scripts/check_floorplan.py --level sf_slice --def $< --settings flow/sf_slice/settings.tcl \
		$(foreach lef,$(SLICE_LEFS),--lef $(lef))

# Sign-off's early checks on the placed DEF
sf_slice-early: $(SLICE_BUILD)/5_3_place.def
	signoff run signoff/sf_slice.toml --early $<

# The floorplan check must reject its failing case
test-check-floorplan:
	@mkdir -p $(BUILD)
	@python3 scripts/check_floorplan.py --level sf_slice --def tests/cases/check_floorplan_bad_slice.def \
		--settings flow/sf_slice/settings.tcl $(foreach lef,$(SLICE_LEFS),--lef $(lef)) > $(BUILD)/test_check_floorplan.log; \
	status=$$?; \
	cat $(BUILD)/test_check_floorplan.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL macro columns" $(BUILD)/test_check_floorplan.log \
		&& grep -q "^FAIL scan coverage" $(BUILD)/test_check_floorplan.log; then \
		echo "PASS: the floorplan check rejects its failing case"; \
	else \
		echo "FAIL: the floorplan check did not reject its failing case (exit $$status)"; \
		exit 1; \
	fi
