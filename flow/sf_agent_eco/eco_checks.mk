# Release 1.2: the project's own checks on the ECO layout, its hand-off and its DRC windows
# These name the ECO's files, and the 1.1 targets keep reading the 1.1 top.

# The hand-off and insertion rules of 1.1 are read after this file, so the prerequisites below that take
# their variables are written with $$ and expanded once every file is read.
.SECONDEXPANSION:

ECO_FINAL_ODB = $(ECO_BUILD)/8_final.odb
ECO_FINAL_NETLIST = $(ECO_BUILD)/final.v
ECO_FINAL_SPEF = $(ECO_BUILD)/final.spef
ECO_FINAL_GDS = $(ECO_BUILD)/final.gds
ECO_SCAN_CHAINS = $(ECO_BUILD)/scan_chains.txt
ECO_HOLD_REGISTER := u_registers.counters_hold
ECO_SIGNOFF := $(BUILD)/signoff/sf_agent_eco

.PHONY: scan-shift-eco reset-xcheck-eco check-vt-share-eco sf_agent_eco-check-floorplan flat-timing-eco \
	clock-insertion-eco powerup-states-eco powerup-states-eco-synth powerup-states-eco-final test-equiv-eco \
	sf_agent_eco-views handoff-eco handoff-timing-eco eco-drc-windows eco-drc-draws test-eco-drc-windows test-eco-checks \
	sf_agent_eco-picture

# Steps of the ECO in the whole rebuild, after those of release 1.1
SIGNOFF_ECO_STEPS := eco-check-start sf_agent_eco-final sf_agent_eco-views sf_agent_eco-signoff equiv-eco test-equiv-eco \
	flat-timing-eco clock-insertion-eco scan-shift-eco reset-xcheck-eco test-eco-checks powerup-states-eco-synth powerup-states-eco-final \
	check-vt-share-eco sf_agent_eco-check-floorplan handoff-eco handoff-timing-eco

CI_STEPS += powerup-states-eco test-eco-drc-windows

# Scan shift
# The final netlists are shifted, the slices' own in place of the blocks. The chain that takes the new
# flop must be one of those shifted, so the chain file must list it.
ECO_SCAN_OPTIONS = --chains $(ECO_SCAN_CHAINS) --block-netlist $(SLICE_FINAL_NETLIST) --block-chains $(SLICE_SCAN_CHAINS) --blocks 4
# Chain and position of the new flop
ECO_HOLD_PLACE = $(shell awk -v register='$(ECO_HOLD_REGISTER)' 'index($$3, register "$$") == 1 {print $$1, $$2}' $(ECO_SCAN_CHAINS))

scan-shift-eco: $(ECO_FINAL_NETLIST) $(ECO_SCAN_CHAINS) $(SLICE_FINAL_NETLIST)
	@test -n "$(ECO_HOLD_PLACE)" || { echo "FAIL: $(ECO_SCAN_CHAINS) does not list $(ECO_HOLD_REGISTER)"; exit 1; }
	@echo "$(ECO_HOLD_REGISTER): chain $(word 1,$(ECO_HOLD_PLACE)), position $(word 2,$(ECO_HOLD_PLACE))"
	@$(call scan_shift,sf_agent,$(ECO_FINAL_NETLIST) $(SLICE_FINAL_NETLIST),$(ECO_SCAN_OPTIONS),$(TOP_SCAN_MODELS),$(OWN_CHECKS_BUILD)/scan_shift_sf_agent_eco) \
		&& echo "PASS: scan shift through every chain of the ECO top, slices included" \
		|| { echo "FAIL: scan shift of the ECO top"; exit 1; }

# Four-state reset of the patched RTL, and of the ECO's final netlist with the slice RTL
ECO_RESET_RTL = $(addprefix $(ECO_SOURCE)/,$(RESET_RTL))
ECO_RESET_NETLIST_SOURCES = $(KIT_CELL_MODELS) $(OWN_CHECKS_BUILD)/reset_xcheck_eco_netlist/vt_cells.v \
	$(addprefix $(ECO_SOURCE)/,rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_32x46.sv $(SLICE_RTL)) $(ECO_FINAL_NETLIST)

reset-xcheck-eco: $(ECO_SOURCE)/patched.stamp $(ECO_FINAL_NETLIST)
	@$(call reset_xcheck,patched RTL,$(ECO_RESET_RTL),$(OWN_CHECKS_BUILD)/reset_xcheck_eco_rtl)
	@test -n "$(KIT_CELL_MODELS)" || { echo "FAIL: no cell models of the kit under $(FLOW_HOME)"; exit 1; }
	@python3 scripts/vt_cell_views.py --netlists $(ECO_FINAL_NETLIST) --cell-models $(KIT_CELL_MODELS) \
		--out $(OWN_CHECKS_BUILD)/reset_xcheck_eco_netlist/vt_cells.v
	@$(call reset_xcheck,ECO final top with slice RTL,$(ECO_RESET_NETLIST_SOURCES),$(OWN_CHECKS_BUILD)/reset_xcheck_eco_netlist)

# SLVT share of the ECO's final cells
check-vt-share-eco: $(ECO_FINAL_DEF)
	@python3 scripts/check_vt_share.py --level sf_agent_eco --limit-percent $(SLVT_LIMIT_PERCENT) $(ECO_FINAL_DEF)

# Floorplan and scan targets on the ECO's final DEF
sf_agent_eco-check-floorplan: $(ECO_FINAL_DEF)
	python3 scripts/check_floorplan.py --level sf_agent --def $< --settings flow/sf_agent/settings.tcl $(TOP_LEF_OPTIONS)

# Flat timing of the ECO top with the slices, one session for each mode
ECO_FLAT = $(ECO_BUILD)/flat

flat-timing-eco: $(ECO_FINAL_NETLIST) $(ECO_FINAL_SPEF) $(SLICE_FINAL_NETLIST) $(SLICE_FINAL_SPEF)
	mkdir -p $(ECO_FLAT)
	rm -f $(ECO_FLAT)/summary_*.txt
	for mode in $(FLAT_TIMING_MODES); do \
		FLAT_MODE=$$mode TOP_NETLIST=$(ECO_FINAL_NETLIST) TOP_SPEF=$(ECO_FINAL_SPEF) \
		SLICE_NETLIST=$(SLICE_FINAL_NETLIST) SLICE_SPEF=$(SLICE_FINAL_SPEF) REPORT_DIR=$(ECO_FLAT) \
		$(PNR) -exit -threads $(THREADS) -log $(ECO_FLAT)/$$mode.log flow/flat_timing.tcl || exit 1; \
	done
	cat $(ECO_FLAT)/summary_*.txt

# core_clk insertion of the slice and of the ECO top, from their sign-off runs
INSERTION_ECO := $(BUILD)/insertion_eco
INSERTION_ECO_REPORTS = $(patsubst $(INSERTION)/%,$(INSERTION_ECO)/%,$(INSERTION_REPORTS))

$(INSERTION_ECO)/sf_slice.%.txt: $$(call insertion_inputs,sf_slice,$$*)
	$(call clock_insertion,sf_slice,$*)

$(INSERTION_ECO)/sf_agent.%.txt: $$(call insertion_inputs,sf_agent,$$*,sf_agent_eco)
	$(call clock_insertion,sf_agent,$*,sf_agent_eco)

clock-insertion-eco:
	$(MAKE) --no-print-directory -j 1 $(INSERTION_ECO_REPORTS)
	python3 scripts/clock_insertion.py --reports $(INSERTION_ECO)

# Bench runs from random power-up states: the patched RTL in CI, and the ECO's netlists in the whole rebuild
ECO_POWERUP_BUILD = $(BUILD)/powerup_eco
ECO_POWERUP_NETLIST_MODELS = $(KIT_CELL_MODELS) \
	$(addprefix $(ECO_SOURCE)/,rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_32x46.sv $(PACKAGE_RTL) rtl/top/sf_top_pkg.sv)

powerup-states-eco powerup-states-eco-synth powerup-states-eco-final: private POWERUP_DESIGN = designs/sf_agent_eco.json

powerup-states-eco: $(ECO_SOURCE)/patched.stamp
	@$(call powerup_states,patched RTL,$(ECO_RESET_RTL) $(ECO_BENCH),$(ECO_POWERUP_BUILD)/rtl,\
		$(word 1,$(POWERUP_RTL_STATES)),$(word 2,$(POWERUP_RTL_STATES)))

powerup-states-eco-synth: $(ECO_SOURCE)/patched.stamp $(ECO_BUILD)/1_synth.v $(SLICE_SYNTH_NETLIST)
	@$(call powerup_netlist_sources,$(ECO_BUILD)/1_synth.v,$(SLICE_SYNTH_NETLIST),$(ECO_POWERUP_BUILD)/synth)
	@$(call powerup_states,ECO synthesized netlists,$(ECO_POWERUP_NETLIST_MODELS) $(ECO_POWERUP_BUILD)/synth/vt_cells.v \
		$(SLICE_SYNTH_NETLIST) $(ECO_BUILD)/1_synth.v $(ECO_BENCH),$(ECO_POWERUP_BUILD)/synth,\
		$(word 1,$(POWERUP_NETLIST_STATES)),$(word 2,$(POWERUP_NETLIST_STATES)))

powerup-states-eco-final: $(ECO_SOURCE)/patched.stamp $(ECO_FINAL_NETLIST) $(SLICE_FINAL_NETLIST)
	@$(call powerup_netlist_sources,$(ECO_FINAL_NETLIST),$(SLICE_FINAL_NETLIST),$(ECO_POWERUP_BUILD)/final)
	@$(call powerup_states,ECO final netlists,$(ECO_POWERUP_NETLIST_MODELS) $(ECO_POWERUP_BUILD)/final/vt_cells.v \
		$(SLICE_FINAL_NETLIST) $(ECO_FINAL_NETLIST) $(ECO_BENCH),$(ECO_POWERUP_BUILD)/final,\
		$(word 1,$(POWERUP_NETLIST_STATES)),$(word 2,$(POWERUP_NETLIST_STATES)))

# The ECO proof must reject one changed gate, the one at the D pin of the new hold register
test-equiv-eco: $(ECO_FINAL_NETLIST) $(ECO_BUILD)/1_synth.v $(SLICE_VIEW)
	@$(call test_equiv_top,$(ECO_FINAL_NETLIST),$(ECO_BUILD)/stages,$(SLICE_VIEW),$(ECO_BUILD)/equiv_bad,$(ECO_TOP_RTL),$(ECO_HOLD_REGISTER))

# Hand-off views of the ECO top: abstract LEF, and Liberty at each corner in a session of its own
ECO_VIEW_DIR = $(ECO_BUILD)/views
ECO_VIEW_STAGE = $(TOP_ENV) BUILD_DIR=$(ECO_BUILD) $(PNR) -exit -threads $(THREADS)

sf_agent_eco-views: $(ECO_VIEW_DIR)/sf_agent.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO_VIEW_DIR)/sf_agent_$(corner).lib)

$(ECO_VIEW_DIR)/abstract.stamp: $(ECO_FINAL_ODB) FORCE
	$(call content_stamp,$< $(TOP_COMMON) flow/sf_agent/abstract.tcl,$(PNR_VERSION))

$(ECO_VIEW_DIR)/sf_agent.lef: $(ECO_VIEW_DIR)/abstract.stamp
	$(ECO_VIEW_STAGE) -log $(ECO_BUILD)/logs/9_abstract.log flow/sf_agent/abstract.tcl

$(ECO_VIEW_DIR)/timing.stamp: $(ECO_FINAL_ODB) $(TOP_SLICE_LIB_TYPICAL) FORCE
	$(call content_stamp,$< $(TOP_COMMON) $(TOP_SLICE_LIB_TYPICAL) flow/sf_agent/timing_view.tcl,$(PNR_VERSION))

$(ECO_VIEW_DIR)/sf_agent_%.lib: $(ECO_VIEW_DIR)/timing.stamp
	VIEW_CORNER=$* $(ECO_VIEW_STAGE) -log $(ECO_BUILD)/logs/9_view_$*.log flow/sf_agent/timing_view.tcl

# Hand-off of release 1.2
# The slice's files are those of the 1.1 hand-off. The top's are made by the 1.1 recipes, which name
# the hand-off folder and its logs by variable, so these targets give them their own.
ECO_HANDOFF := $(BUILD)/handoff_1.2
ECO_HANDOFF_LOGS := $(BUILD)/handoff_1.2_logs
ECO_SLICE_HANDOFF := $(ECO_HANDOFF)/sf_slice
ECO_TOP_HANDOFF := $(ECO_HANDOFF)/sf_agent
ECO_SLICE_HANDOFF_FILES = $(patsubst $(HANDOFF)/%,$(ECO_HANDOFF)/%,$(SLICE_HANDOFF_FILES))
ECO_TOP_HANDOFF_FILES = $(patsubst $(HANDOFF)/%,$(ECO_HANDOFF)/%,$(TOP_HANDOFF_FILES))
ECO_ENV = $(TOP_ENV) BUILD_DIR=$(ECO_BUILD)

handoff-eco: $(ECO_HANDOFF)/MANIFEST.txt
	cat $<

$(ECO_SLICE_HANDOFF)/%: $$(SLICE_HANDOFF)/%
	$(handoff_copy)

$(ECO_TOP_HANDOFF)/sf_agent.gds: $(ECO_FINAL_GDS)
	$(handoff_copy)

$(ECO_TOP_HANDOFF)/sf_agent.v: $(ECO_FINAL_NETLIST)
	$(handoff_copy)

$(ECO_TOP_HANDOFF)/sf_agent.lef: $(ECO_VIEW_DIR)/sf_agent.lef
	$(handoff_copy)

$(ECO_TOP_HANDOFF)/sf_agent_%.lib: $(ECO_VIEW_DIR)/sf_agent_%.lib
	$(handoff_copy)

$(ECO_TOP_HANDOFF)/sf_agent.spef: private HANDOFF_LOGS = $(ECO_HANDOFF_LOGS)
$(ECO_TOP_HANDOFF)/sf_agent.%.sdc: private HANDOFF = $(ECO_HANDOFF)
$(ECO_TOP_HANDOFF)/sf_agent.%.sdc: private HANDOFF_LOGS = $(ECO_HANDOFF_LOGS)

$(ECO_TOP_HANDOFF)/sf_agent.spef: $(ECO_FINAL_DEF) $(TOP_SLICE_LEF) flow/handoff_spef.tcl
	$(call handoff_spef,sf_agent,$(ECO_ENV))

ECO_TOP_HANDOFF_SDC_INPUTS = $(ECO_TOP_HANDOFF)/sf_agent.spef $(ECO_FINAL_ODB) $(TOP_SLICE_VIEWS) $(TOP_SLICE_LIB_TYPICAL) \
	flow/common.tcl flow/sf_agent/settings.tcl flow/handoff_sdc.tcl

$(ECO_TOP_HANDOFF)/sf_agent.func.%.sdc: $(TOP_FUNC_SDC) $(ECO_TOP_HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,sf_agent,func,$(ECO_ENV))

$(ECO_TOP_HANDOFF)/sf_agent.shift.%.sdc: $(TOP_SHIFT_SDC) $(ECO_TOP_HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,sf_agent,shift,$(ECO_ENV))

$(ECO_HANDOFF)/MANIFEST.txt: $$(ECO_SLICE_HANDOFF_FILES) $$(ECO_TOP_HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --handoff $(ECO_HANDOFF) --build $(BUILD) --levels $(HANDOFF_LEVELS) \
		--layout sf_agent=sf_agent_eco --target handoff-eco

# Hand-off timing of release 1.2 against the sign-off runs of the slice and of the ECO top
ECO_HANDOFF_TIMING := $(BUILD)/handoff_timing_1.2
ECO_HANDOFF_TIMING_RESULTS = $(patsubst $(HANDOFF_TIMING)/%,$(ECO_HANDOFF_TIMING)/%,$(HANDOFF_TIMING_RESULTS))

$(ECO_HANDOFF_TIMING)/%.tsv: private HANDOFF = $(ECO_HANDOFF)

$(ECO_HANDOFF_TIMING)/sf_slice.%.tsv: $$(ECO_SLICE_HANDOFF_FILES) flow/handoff_timing.tcl
	$(call handoff_timing,sf_slice,$(lastword $(subst ., ,$*)),$(ECO_SLICE_HANDOFF)/sf_slice.$*.sdc,$@)

$(ECO_HANDOFF_TIMING)/sf_agent.%.tsv: $$(ECO_TOP_HANDOFF_FILES) $$(ECO_SLICE_HANDOFF_FILES) flow/handoff_timing.tcl
	$(call handoff_timing,sf_agent,$(lastword $(subst ., ,$*)),$(ECO_TOP_HANDOFF)/sf_agent.$*.sdc,$@)

handoff-timing-eco: handoff-eco
	$(MAKE) --no-print-directory -j $(HANDOFF_TIMING_JOBS) $(ECO_HANDOFF_TIMING_RESULTS)
	$(call handoff_timing_compare,$(ECO_HANDOFF_TIMING),$(HANDOFF_LEVELS),$(HANDOFF_MODES),$(HANDOFF_TIMING_CORNERS)) \
		--signoff-run sf_agent=sf_agent_eco

# DRC windows
# The sign-off's DRC checks a draw of the die's windows. Every window in which the ECO added, removed
# or rerouted anything must be drawn at least once, by the sign-off run or by a further seed of
# runs/eco_drc_seeds.txt, each a DRC run of its own outside the whole rebuild.
ECO_DRC := $(ECO_BUILD)/drc_windows
ECO_DRC_SEED_FILE := runs/eco_drc_seeds.txt
ECO_DRC_SEEDS = $(file <$(ECO_DRC_SEED_FILE))
ECO_DRC_LEF_OPTIONS = $(foreach lef,$(TOP_GDS_LEFS),--lef $(lef))

eco-drc-windows: $(ECO_DRC)/changed.txt

$(ECO_DRC)/changed.txt: $(TOP_FINAL_DEF) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) scripts/eco_drc_windows.py
	python3 scripts/eco_drc_windows.py changed --before $(TOP_FINAL_DEF) --after $(ECO_FINAL_DEF) --gds $(ECO_FINAL_GDS) \
		$(ECO_DRC_LEF_OPTIONS) --out $@

# One DRC run for each seed, done again when the ECO's GDS changes; its exit status is kept, so that a run
# with violations is reported below and not run again.
$(ECO_DRC)/seed_%.status: $(ECO_FINAL_GDS) $(ECO_FINAL_DEF)
	mkdir -p $(@D)
	status=0; signoff run signoff/sf_agent_eco.toml --only drc --seed $* -j $(SIGNOFF_CORES) \
		--out $(BUILD)/signoff/eco_drc_seed_$* > $(ECO_DRC)/seed_$*.log 2>&1 || status=$$?; \
	tail -n 3 $(ECO_DRC)/seed_$*.log; echo $$status > $@

eco-drc-draws: $(ECO_DRC)/changed.txt
	@test -f $(ECO_DRC_SEED_FILE) || { echo "FAIL: no seed list $(ECO_DRC_SEED_FILE)"; exit 1; }
	@grep -vqE '^[0-9]+$$|^$$' $(ECO_DRC_SEED_FILE) && { echo "FAIL: $(ECO_DRC_SEED_FILE) holds a line that is not a seed"; exit 1; } || true
	$(if $(strip $(ECO_DRC_SEEDS)),$(MAKE) --no-print-directory -j 1 $(foreach seed,$(ECO_DRC_SEEDS),$(ECO_DRC)/seed_$(seed).status))
	python3 scripts/eco_drc_windows.py draws --changed $< --gds $(ECO_FINAL_GDS) --inputs $(ECO_FINAL_GDS) $(ECO_FINAL_DEF) \
		--cache $(ECO_DRC)/drawn --runs $(ECO_SIGNOFF) $(foreach seed,$(ECO_DRC_SEEDS),$(BUILD)/signoff/eco_drc_seed_$(seed))

# The window list must name a rerouted net and a new cell, and leave out a net that kept its wires; two
# equal DEFs must fail, and so must a draw that leaves changed windows out.
ECO_DRC_TEST = $(BUILD)/eco_drc_windows_test
ECO_DRC_CASE = tests/cases/eco_drc_windows
ECO_DRC_CASE_LEF = --lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef

test-eco-drc-windows:
	@mkdir -p $(ECO_DRC_TEST)
	@python3 scripts/eco_drc_windows.py changed --before $(ECO_DRC_CASE)/before.def --after $(ECO_DRC_CASE)/after.def \
		$(ECO_DRC_CASE_LEF) --out $(ECO_DRC_TEST)/changed.txt > $(ECO_DRC_TEST)/changed.log 2>&1 \
		|| { cat $(ECO_DRC_TEST)/changed.log; echo "FAIL: the window list did not run on its test case"; exit 1; }
	@if grep -q '^c2 r1 .*nets 1 (rerouted_net)' $(ECO_DRC_TEST)/changed.txt \
		&& grep -q '^c3 r2 .*cells added 1 (eco_gate)' $(ECO_DRC_TEST)/changed.txt \
		&& ! grep -q '^c3 r1 ' $(ECO_DRC_TEST)/changed.txt; then \
		grep -E '^c2 r1 |^c3 r2 ' $(ECO_DRC_TEST)/changed.txt; echo "PASS: the window list names the rerouted net and the new cell"; \
	else \
		cat $(ECO_DRC_TEST)/changed.txt; echo "FAIL: the window list lacks the rerouted net or the new cell, or names an unchanged net"; exit 1; \
	fi
	@$(call must_fail,eco-drc-windows,$(ECO_DRC_TEST)/same.log,^FAIL: .* does not differ from,\
		python3 scripts/eco_drc_windows.py changed --before $(ECO_DRC_CASE)/before.def --after $(ECO_DRC_CASE)/before.def \
		$(ECO_DRC_CASE_LEF) --out $(ECO_DRC_TEST)/same.txt)
	@python3 -c 'import klayout.db as db; layout = db.Layout(); layout.dbu = 0.001; cell = layout.create_cell("eco_windows"); \
		cell.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, 40000, 30000)); layout.write("$(ECO_DRC_TEST)/die.gds")'
	@$(call must_fail,eco-drc-draws,$(ECO_DRC_TEST)/draws.log,^FAIL: 7 of the 7 windows that the ECO changed have not been drawn,\
		python3 scripts/eco_drc_windows.py draws --changed $(ECO_DRC_TEST)/changed.txt --gds $(ECO_DRC_TEST)/die.gds \
		--runs $(ECO_DRC_TEST)/no_run)

# The ECO's checks must fail on their bad inputs: the new flop taken off its chain, and the ring node of the
# patched RTL without its reset
ECO_BAD_CASES = $(OWN_CHECKS_BUILD)/bad_cases_eco
ECO_BAD_NETLIST = $(ECO_BAD_CASES)/sf_agent_eco_skipped_flop.v
ECO_BAD_RTL = $(ECO_BAD_CASES)/rtl_ring_node_no_reset

test-eco-checks: $(ECO_FINAL_NETLIST) $(ECO_SCAN_CHAINS) $(SLICE_FINAL_NETLIST) $(ECO_SOURCE)/patched.stamp
	@mkdir -p $(ECO_BAD_CASES)

	@test -n "$(ECO_HOLD_PLACE)" || { echo "FAIL: $(ECO_SCAN_CHAINS) does not list $(ECO_HOLD_REGISTER)"; exit 1; }
	@python3 tests/cases/scan_shift/skip_flop.py --netlist $(ECO_FINAL_NETLIST) --chains $(ECO_SCAN_CHAINS) \
		--chain $(word 1,$(ECO_HOLD_PLACE)) --position $(word 2,$(ECO_HOLD_PLACE)) --out $(ECO_BAD_NETLIST)
	@$(call must_fail,scan-shift-eco,$(ECO_BAD_CASES)/scan_shift.log,^FAIL: chain $(word 1,$(ECO_HOLD_PLACE))$(comma),\
		$(call scan_shift,sf_agent,$(ECO_BAD_NETLIST) $(SLICE_FINAL_NETLIST),$(ECO_SCAN_OPTIONS),$(TOP_SCAN_MODELS),$(ECO_BAD_CASES)/scan_shift))

	@rm -rf $(ECO_BAD_RTL)
	@mkdir -p $(ECO_BAD_RTL)
	@cp -r $(ECO_SOURCE)/rtl $(ECO_BAD_RTL)/
	@patch --quiet -p1 -d $(ECO_BAD_RTL) < tests/cases/reset_xcheck/ring_node_no_reset.patch
	@$(call must_fail,reset-xcheck-eco,$(ECO_BAD_CASES)/reset_xcheck.log,^FAIL: ring_out_valid unknown,\
		$(call reset_xcheck,patched RTL without one reset,$(addprefix $(ECO_BAD_RTL)/,$(RESET_RTL)),$(ECO_BAD_CASES)/reset_xcheck))

# Picture of the ECO: its new cells and the nets that it routed again
sf_agent_eco-picture: $(ECO_BUILD)/sf_agent_eco_changes.png

$(ECO_BUILD)/sf_agent_eco_changes.png: $(ECO_FINAL_DEF) $(ECO_BUILD)/eco_3_route.odb flow/sf_agent_eco/picture.tcl
	$(TOP_ENV) PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_NETS=$(ECO_BUILD)/reports/eco_nets.txt PICTURE_FILE=$@ \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/sf_agent_eco/picture.tcl
