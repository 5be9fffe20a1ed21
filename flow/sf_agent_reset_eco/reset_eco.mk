# Release 1.3: the two reset faults of the top as a functional ECO on the routed top of release 1.2

# Patched copy of the sources
# Both patch sets are applied in order to a copy of rtl/ and tb/, which stay as release 1.1 signed them off.
RESET_ECO_SOURCE := $(BUILD)/eco_reset
RESET_ECO_PATCHES := $(ECO_PATCHES) eco/reset_faults_rtl.patch eco/reset_faults_tb.patch
RESET_ECO_BUILD := $(BUILD)/sf_agent_reset_eco
RESET_ECO_TOP_RTL := $(addprefix $(RESET_ECO_SOURCE)/,$(TOP_RTL))
RESET_ECO_BENCH := $(addprefix $(RESET_ECO_SOURCE)/,$(shell cat tb/bench.f))

# Hash of the 1.2 top's final DEF, as the rebuild of release 1.2 (commit 05d1b2c) wrote it
RELEASE_12_TOP_DEF_SHA256 := 2ad8c20c597dea9740f18b6e7093465f8c034ac6d0b9272750a28dfabdd78f34

.PHONY: reset-eco-source reset-eco-synth reset-eco-check-start sf_agent_reset_eco-final sf_agent_reset_eco-signoff \
	sf_agent_reset_eco-function equiv-reset-eco

reset-eco-source: $(RESET_ECO_SOURCE)/patched.stamp

$(RESET_ECO_SOURCE)/source.stamp: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*)) $(RESET_ECO_PATCHES),true)

$(RESET_ECO_SOURCE)/patched.stamp $(RESET_ECO_TOP_RTL) $(RESET_ECO_BENCH) &: $(RESET_ECO_SOURCE)/source.stamp
	rm -rf $(RESET_ECO_SOURCE)/rtl $(RESET_ECO_SOURCE)/tb
	cp -r rtl tb $(RESET_ECO_SOURCE)/
	for patch in $(RESET_ECO_PATCHES); do \
		patch -d $(RESET_ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $(RESET_ECO_SOURCE)/patched.stamp

# Sign-off groups that need only the patched sources
RESET_ECO_FUNCTION ?= lock,design,bench

sf_agent_reset_eco-function: reset-eco-source
	signoff run signoff/sf_agent_reset_eco.toml --only $(RESET_ECO_FUNCTION) -j $(SIGNOFF_CORES) \
		--out $(BUILD)/signoff/sf_agent_reset_eco.function

# Synthesis of the patched RTL, which the ECO netlist is proved against
reset-eco-synth: $(RESET_ECO_BUILD)/1_synth.v

$(RESET_ECO_BUILD)/synth.stamp: $(RESET_ECO_SOURCE)/patched.stamp $(SLICE_VIEW) FORCE
	$(call content_stamp,$(RESET_ECO_TOP_RTL) $(TOP_FUNC_SDC) $(PAYLOAD_RAM_LIB) $(SLICE_VIEW) $(SYNTH_SCRIPTS),$(SYNTH_VERSION))

$(RESET_ECO_BUILD)/1_synth.v $(RESET_ECO_BUILD)/1_synth.sdc &: $(RESET_ECO_BUILD)/synth.stamp
	$(call synthesize,sf_agent,$(RESET_ECO_BUILD),$(TOP_FUNC_SDC),$(PAYLOAD_RAM_LIB) $(SLICE_VIEW),sf_slice,core_rst_n ring_rst_n,$(RESET_ECO_TOP_RTL))
	cat $(RESET_ECO_BUILD)/synth_cells.txt

# Start: the 1.2 top's final database, which must be the one that release 1.2 signed off
reset-eco-check-start: $(ECO_FINAL_DEF)
	@echo "$(RELEASE_12_TOP_DEF_SHA256)  $(ECO_FINAL_DEF)" | sha256sum --check --status \
		&& echo "PASS: the 1.2 top's final DEF is the signed-off one" \
		|| { echo "FAIL: the 1.2 top's final DEF differs from the signed-off one ($$(sha256sum $(ECO_FINAL_DEF)))"; exit 1; }

# Plan: the netlist edits, found by structure in the routed 1.2 netlist
$(RESET_ECO_BUILD)/plan.stamp: $(ECO_FINAL_DEF) $(ECO_BUILD)/final.v FORCE
	$(call content_stamp,$(ECO_FINAL_DEF) $(ECO_BUILD)/final.v $(ECO_BUILD)/scan_chains.txt scripts/eco_reset_faults.py,true)

$(RESET_ECO_BUILD)/eco_edits.tcl $(RESET_ECO_BUILD)/scan_chains.txt $(RESET_ECO_BUILD)/eco_plan.txt &: $(RESET_ECO_BUILD)/plan.stamp
	$(MAKE) --no-print-directory reset-eco-check-start
	python3 scripts/eco_reset_faults.py --netlist $(ECO_BUILD)/final.v --def $(ECO_FINAL_DEF) \
		--chains $(ECO_BUILD)/scan_chains.txt --ring-chain $(ECO_RING_CHAIN) --liberty $(wildcard $(ECO_LIBERTY)) \
		--edits $(RESET_ECO_BUILD)/eco_edits.tcl --chains-out $(RESET_ECO_BUILD)/scan_chains.txt \
		--summary $(RESET_ECO_BUILD)/eco_plan.txt

# Edits, repair of the changed nets and their incremental route, a database after each step
RESET_ECO_STAGE = ECO_DIR=$(RESET_ECO_BUILD) $(TOP_ENV) $(PNR) -exit -threads $(THREADS)

$(RESET_ECO_BUILD)/eco.stamp: $(RESET_ECO_BUILD)/eco_edits.tcl $(ECO_FINAL_ODB) FORCE
	$(call content_stamp,$(RESET_ECO_BUILD)/eco_edits.tcl $(ECO_FINAL_ODB) $(TOP_COMMON) flow/checks.tcl \
		flow/sf_agent_reset_eco/reset_eco.tcl,$(PNR_VERSION))

$(RESET_ECO_BUILD)/eco_1_edit.odb $(RESET_ECO_BUILD)/eco_2_repair.odb $(RESET_ECO_BUILD)/eco_3_route.odb &: \
		$(RESET_ECO_BUILD)/eco.stamp
	mkdir -p $(RESET_ECO_BUILD)/logs
	START_DB=$(ECO_FINAL_ODB) ECO_EDITS=$(RESET_ECO_BUILD)/eco_edits.tcl $(RESET_ECO_STAGE) \
		-log $(RESET_ECO_BUILD)/logs/eco.log flow/sf_agent_reset_eco/reset_eco.tcl
	$(STAGE_LOG_CHECK) $(RESET_ECO_BUILD)/logs/eco.log
	PHYSICAL_DB=$(RESET_ECO_BUILD)/eco_3_route.odb $(TOP_STAGE) -log $(RESET_ECO_BUILD)/logs/eco_keepout.log \
		flow/sf_agent/keepout_check.tcl

# Filler cells, the final DEF, netlist and parasitics, as for the 1.1 top
RESET_ECO_FINAL_ODB = $(RESET_ECO_BUILD)/8_final.odb
RESET_ECO_FINAL_DEF = $(RESET_ECO_BUILD)/final.def
RESET_ECO_FINAL_NETLIST = $(RESET_ECO_BUILD)/final.v
RESET_ECO_FINAL_SPEF = $(RESET_ECO_BUILD)/final.spef
RESET_ECO_FINAL_GDS = $(RESET_ECO_BUILD)/final.gds

$(RESET_ECO_BUILD)/final.stamp: $(RESET_ECO_BUILD)/eco_3_route.odb FORCE
	$(call content_stamp,$< $(TOP_COMMON) flow/checks.tcl flow/final.tcl,$(PNR_VERSION))

$(RESET_ECO_FINAL_ODB) $(RESET_ECO_FINAL_DEF) $(RESET_ECO_FINAL_NETLIST) $(RESET_ECO_FINAL_SPEF) &: $(RESET_ECO_BUILD)/final.stamp
	ROUTED_DB=eco_3_route.odb $(TOP_ENV) BUILD_DIR=$(RESET_ECO_BUILD) $(PNR) -exit -threads $(THREADS) \
		-log $(RESET_ECO_BUILD)/logs/8_final.log flow/final.tcl

$(RESET_ECO_BUILD)/gds.stamp: $(RESET_ECO_FINAL_DEF) $(SLICE_FINAL_GDS) FORCE
	$(call content_stamp,$< $(SLICE_FINAL_GDS) flow/merge_gds.py $(TOP_GDS_LEFS) $(PLATFORM_GDS) $(PLATFORM_LAYERS),$(KLAYOUT) -v)

$(RESET_ECO_FINAL_GDS): $(RESET_ECO_BUILD)/gds.stamp
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(RESET_ECO_FINAL_DEF) -rd top_cell=sf_agent \
		-rd lef_files="$(TOP_GDS_LEFS)" -rd gds_files="$(PLATFORM_GDS)" -rd layer_file=$(PLATFORM_LAYERS) \
		-rd block_gds_files="$(SLICE_FINAL_GDS)" -rd black_boxes="fakeram_256x64 fakeregfile_32x46" \
		-rd gds_file=$@ > $(RESET_ECO_BUILD)/logs/9_gds.log 2>&1 \
		|| { tail -n 20 $(RESET_ECO_BUILD)/logs/9_gds.log; exit 1; }

sf_agent_reset_eco-final: $(RESET_ECO_FINAL_DEF) $(RESET_ECO_FINAL_NETLIST) $(RESET_ECO_FINAL_GDS) $(RESET_ECO_BUILD)/1_synth.v

# The ECO netlist against the patched RTL, guided by the patched RTL's own synthesis
equiv-reset-eco: $(RESET_ECO_FINAL_NETLIST) $(RESET_ECO_BUILD)/1_synth.v $(SLICE_VIEW)
	$(call equiv_top,$(RESET_ECO_FINAL_NETLIST),$(RESET_ECO_BUILD)/stages,$(SLICE_VIEW),$(RESET_ECO_BUILD)/equiv,$(RESET_ECO_TOP_RTL))

# Whole sign-off of the ECO top, after the slice's
sf_agent_reset_eco-signoff: sf_agent_reset_eco-final sf_slice-views reset-eco-source
	signoff run signoff/sf_agent_reset_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sf_agent_reset_eco

CI_STEPS += sf_agent_reset_eco-function
include flow/sf_agent_reset_eco/reset_eco_checks.mk
