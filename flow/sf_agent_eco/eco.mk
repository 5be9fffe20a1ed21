# Release 1.2: the counter controls as a functional ECO on the routed top of release 1.1

# Patched copy of the sources
# rtl/ and tb/ stay as release 1.1 signed them off, and the patches in eco/ are applied to a copy.
ECO_SOURCE := $(BUILD)/eco
ECO_PATCHES := eco/counter_controls_rtl.patch eco/counter_controls_tb.patch
ECO_BUILD := $(BUILD)/sf_agent_eco
ECO_TOP_RTL := $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))
ECO_BENCH := $(addprefix $(ECO_SOURCE)/,$(shell cat tb/bench.f))

# Hash of the 1.1 top's final DEF, as the rebuild of release 1.1 (commit aa64811) wrote it
RELEASE_11_TOP_DEF_SHA256 := fad3baa0dc2cc08aff298c3abd2d3d78efb46c9eb897447e72ded885637d964a

.PHONY: eco-source eco-synth eco-check-start sf_agent_eco-final sf_agent_eco-signoff sf_agent_eco-function equiv-eco

eco-source: $(ECO_SOURCE)/patched.stamp

$(ECO_SOURCE)/source.stamp: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*)) $(ECO_PATCHES),true)

$(ECO_SOURCE)/patched.stamp $(ECO_TOP_RTL) $(ECO_BENCH) &: $(ECO_SOURCE)/source.stamp
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $(ECO_SOURCE)/patched.stamp

# Sign-off groups that need only the patched sources
sf_agent_eco-function: eco-source
	signoff run signoff/sf_agent_eco.toml --only $(ECO_FUNCTION) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/sf_agent_eco.function

ECO_FUNCTION ?= lock,design,bench

# Synthesis of the patched RTL, which the ECO netlist is proved against
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/synth.stamp: $(ECO_SOURCE)/patched.stamp $(SLICE_VIEW) FORCE
	$(call content_stamp,$(ECO_TOP_RTL) $(TOP_FUNC_SDC) $(PAYLOAD_RAM_LIB) $(SLICE_VIEW) $(SYNTH_SCRIPTS),$(SYNTH_VERSION))

$(ECO_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.sdc &: $(ECO_BUILD)/synth.stamp
	$(call synthesize,sf_agent,$(ECO_BUILD),$(TOP_FUNC_SDC),$(PAYLOAD_RAM_LIB) $(SLICE_VIEW),sf_slice,core_rst_n ring_rst_n,$(ECO_TOP_RTL))
	cat $(ECO_BUILD)/synth_cells.txt

# Start: the 1.1 top's final database, which must be the one that release 1.1 signed off
eco-check-start: $(TOP_FINAL_DEF)
	@echo "$(RELEASE_11_TOP_DEF_SHA256)  $(TOP_FINAL_DEF)" | sha256sum --check --status \
		&& echo "PASS: the 1.1 top's final DEF is the signed-off one" \
		|| { echo "FAIL: the 1.1 top's final DEF differs from the signed-off one ($$(sha256sum $(TOP_FINAL_DEF)))"; exit 1; }

# Plan: the netlist edits, found by structure in the routed 1.1 netlist
ECO_LIBERTY = $(foreach group,AO OA INVBUF SIMPLE,$(foreach vt,R L,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib.gz)) \
	$(foreach vt,R L,$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) $(PAYLOAD_RAM_LIB) $(TOP_SLICE_LIB_SLOW)
ECO_RING_CHAIN := 23

$(ECO_BUILD)/plan.stamp: $(TOP_FINAL_DEF) $(TOP_FINAL_NETLIST) FORCE
	$(call content_stamp,$(TOP_FINAL_DEF) $(TOP_FINAL_NETLIST) $(TOP_BUILD)/scan_chains.txt scripts/eco_counter_controls.py,true)

$(ECO_BUILD)/eco_edits.tcl $(ECO_BUILD)/scan_chains.txt $(ECO_BUILD)/eco_plan.txt &: $(ECO_BUILD)/plan.stamp
	$(MAKE) --no-print-directory eco-check-start
	python3 scripts/eco_counter_controls.py --netlist $(TOP_FINAL_NETLIST) --def $(TOP_FINAL_DEF) \
		--chains $(TOP_BUILD)/scan_chains.txt --ring-chain $(ECO_RING_CHAIN) --liberty $(wildcard $(ECO_LIBERTY)) \
		--edits $(ECO_BUILD)/eco_edits.tcl --chains-out $(ECO_BUILD)/scan_chains.txt --summary $(ECO_BUILD)/eco_plan.txt

# Edits, repair of the changed nets and their incremental route, a database after each step
ECO_STAGE = ECO_DIR=$(ECO_BUILD) $(TOP_ENV) $(PNR) -exit -threads $(THREADS)

$(ECO_BUILD)/eco.stamp: $(ECO_BUILD)/eco_edits.tcl $(TOP_FINAL_ODB) FORCE
	$(call content_stamp,$(ECO_BUILD)/eco_edits.tcl $(TOP_FINAL_ODB) $(TOP_COMMON) flow/checks.tcl flow/sf_agent_eco/counter_eco.tcl,$(PNR_VERSION))

$(ECO_BUILD)/eco_1_edit.odb $(ECO_BUILD)/eco_2_repair.odb $(ECO_BUILD)/eco_3_route.odb &: $(ECO_BUILD)/eco.stamp
	mkdir -p $(ECO_BUILD)/logs
	START_DB=$(TOP_FINAL_ODB) ECO_EDITS=$(ECO_BUILD)/eco_edits.tcl $(ECO_STAGE) -log $(ECO_BUILD)/logs/eco.log \
		flow/sf_agent_eco/counter_eco.tcl
	$(STAGE_LOG_CHECK) $(ECO_BUILD)/logs/eco.log
	PHYSICAL_DB=$(ECO_BUILD)/eco_3_route.odb $(TOP_STAGE) -log $(ECO_BUILD)/logs/eco_keepout.log \
		flow/sf_agent/keepout_check.tcl

# Filler cells, the final DEF, netlist and parasitics, as for the 1.1 top
ECO_FINAL_DEF = $(ECO_BUILD)/final.def

$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/eco_3_route.odb FORCE
	$(call content_stamp,$< $(TOP_COMMON) flow/checks.tcl flow/final.tcl,$(PNR_VERSION))

$(ECO_BUILD)/8_final.odb $(ECO_FINAL_DEF) $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef &: $(ECO_BUILD)/final.stamp
	ROUTED_DB=eco_3_route.odb $(TOP_ENV) BUILD_DIR=$(ECO_BUILD) $(PNR) -exit -threads $(THREADS) \
		-log $(ECO_BUILD)/logs/8_final.log flow/final.tcl

$(ECO_BUILD)/gds.stamp: $(ECO_FINAL_DEF) $(SLICE_FINAL_GDS) FORCE
	$(call content_stamp,$< $(SLICE_FINAL_GDS) flow/merge_gds.py $(TOP_GDS_LEFS) $(PLATFORM_GDS) $(PLATFORM_LAYERS),$(KLAYOUT) -v)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.stamp
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(ECO_FINAL_DEF) -rd top_cell=sf_agent \
		-rd lef_files="$(TOP_GDS_LEFS)" -rd gds_files="$(PLATFORM_GDS)" -rd layer_file=$(PLATFORM_LAYERS) \
		-rd block_gds_files="$(SLICE_FINAL_GDS)" -rd black_boxes="fakeram_256x64 fakeregfile_32x46" \
		-rd gds_file=$@ > $(ECO_BUILD)/logs/9_gds.log 2>&1 \
		|| { tail -n 20 $(ECO_BUILD)/logs/9_gds.log; exit 1; }

sf_agent_eco-final: $(ECO_FINAL_DEF) $(ECO_BUILD)/final.v $(ECO_BUILD)/final.gds $(ECO_BUILD)/1_synth.v

# The ECO netlist against the patched RTL, guided by the patched RTL's own synthesis
equiv-eco: $(ECO_BUILD)/final.v $(ECO_BUILD)/1_synth.v $(SLICE_VIEW)
	$(call equiv_top,$(ECO_BUILD)/final.v,$(ECO_BUILD)/stages,$(SLICE_VIEW),$(ECO_BUILD)/equiv,$(ECO_TOP_RTL))

# Whole sign-off of the ECO top, after the slice's
sf_agent_eco-signoff: sf_agent_eco-final sf_slice-views eco-source
	signoff run signoff/sf_agent_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sf_agent_eco

CI_STEPS += sf_agent_eco-function

include flow/sf_agent_eco/eco_checks.mk
