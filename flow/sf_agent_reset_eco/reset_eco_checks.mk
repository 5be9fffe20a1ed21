# Release 1.3: the project's own checks on the ECO layout, its hand-off and its DRC windows
# These name the 1.3 files, and the 1.1 and 1.2 targets keep reading their own tops.

.SECONDEXPANSION:

RESET_ECO_SCAN_CHAINS = $(RESET_ECO_BUILD)/scan_chains.txt
RESET_ECO_SIGNOFF := $(BUILD)/signoff/sf_agent_reset_eco
RESET_ECO_NEW_REGISTERS := $(foreach port,0 1 2 3 4 5 6 7,gen_peer\[$(port)\].u_port.flush_unanswered)
RESET_ECO_REMOVED_REGISTERS := u_reset_control.u_core_reset_in_ring.first_stage u_reset_control.u_core_reset_in_ring.data_out

.PHONY: scan-shift-reset-eco reset-xcheck-reset-eco check-vt-share-reset-eco sf_agent_reset_eco-check-floorplan \
	flat-timing-reset-eco clock-insertion-reset-eco powerup-states-reset-eco powerup-states-reset-eco-synth \
	powerup-states-reset-eco-final test-equiv-reset-eco sf_agent_reset_eco-views handoff-reset-eco handoff-timing-reset-eco \
	reset-eco-drc-windows reset-eco-drc-draws test-reset-eco-checks sf_agent_reset_eco-picture

# Steps of the whole rebuild after those of release 1.1: the 1.2 top, held to its signed-off DEF, and this ECO
SIGNOFF_RESET_ECO_STEPS := eco-check-start sf_agent_eco-final reset-eco-check-start sf_agent_reset_eco-final \
	sf_agent_reset_eco-views sf_agent_reset_eco-signoff equiv-reset-eco test-equiv-reset-eco flat-timing-reset-eco \
	clock-insertion-reset-eco scan-shift-reset-eco reset-xcheck-reset-eco test-reset-eco-checks \
	powerup-states-reset-eco-synth powerup-states-reset-eco-final check-vt-share-reset-eco \
	sf_agent_reset_eco-check-floorplan handoff-reset-eco handoff-timing-reset-eco

CI_STEPS += powerup-states-reset-eco

# Scan shift
# The final netlists are shifted, the slices' own in place of the blocks. The chain file must list every
# new register and neither register of the removed synchronizer.
RESET_ECO_SCAN_OPTIONS = --chains $(RESET_ECO_SCAN_CHAINS) --block-netlist $(SLICE_FINAL_NETLIST) \
	--block-chains $(SLICE_SCAN_CHAINS) --blocks 4
# Chain and position of a register in the chain file
chain_place = $(shell awk -v register='$(subst \,,$(1))' '{name = $$3; gsub(/\\/, "", name)} index(name, register "$$") == 1 {print $$1, $$2}' $(RESET_ECO_SCAN_CHAINS))
RESET_ECO_TEST_PLACE = $(call chain_place,gen_peer[7].u_port.flush_unanswered)

scan-shift-reset-eco: $(RESET_ECO_FINAL_NETLIST) $(RESET_ECO_SCAN_CHAINS) $(SLICE_FINAL_NETLIST)
	@for register in $(subst \,,$(RESET_ECO_NEW_REGISTERS)); do \
		awk -v register="$$register" '{name = $$3; gsub(/\\/, "", name)} index(name, register "$$") == 1 {found = 1; print register ": chain " $$1 ", position " $$2} END {exit !found}' $(RESET_ECO_SCAN_CHAINS) \
			|| { echo "FAIL: $(RESET_ECO_SCAN_CHAINS) does not list $$register"; exit 1; }; \
	done
	@for register in $(RESET_ECO_REMOVED_REGISTERS); do \
		! grep -qF "$$register\$$" $(RESET_ECO_SCAN_CHAINS) || { echo "FAIL: $(RESET_ECO_SCAN_CHAINS) still lists $$register"; exit 1; }; \
	done
	@$(call scan_shift,sf_agent,$(RESET_ECO_FINAL_NETLIST) $(SLICE_FINAL_NETLIST),$(RESET_ECO_SCAN_OPTIONS),$(TOP_SCAN_MODELS),$(OWN_CHECKS_BUILD)/scan_shift_sf_agent_reset_eco) \
		&& echo "PASS: scan shift through every chain of the 1.3 top, slices included" \
		|| { echo "FAIL: scan shift of the 1.3 top"; exit 1; }

# Four-state reset of the patched RTL, and of the ECO's final netlist with the slice RTL
RESET_ECO_RESET_RTL = $(addprefix $(RESET_ECO_SOURCE)/,$(RESET_RTL))
RESET_ECO_RESET_NETLIST_SOURCES = $(KIT_CELL_MODELS) $(OWN_CHECKS_BUILD)/reset_xcheck_reset_eco_netlist/vt_cells.v \
	$(addprefix $(RESET_ECO_SOURCE)/,rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_32x46.sv $(SLICE_RTL)) $(RESET_ECO_FINAL_NETLIST)

reset-xcheck-reset-eco: $(RESET_ECO_SOURCE)/patched.stamp $(RESET_ECO_FINAL_NETLIST)
	@$(call reset_xcheck,patched RTL,$(RESET_ECO_RESET_RTL),$(OWN_CHECKS_BUILD)/reset_xcheck_reset_eco_rtl)
	@test -n "$(KIT_CELL_MODELS)" || { echo "FAIL: no cell models of the kit under $(FLOW_HOME)"; exit 1; }
	@python3 scripts/vt_cell_views.py --netlists $(RESET_ECO_FINAL_NETLIST) --cell-models $(KIT_CELL_MODELS) \
		--out $(OWN_CHECKS_BUILD)/reset_xcheck_reset_eco_netlist/vt_cells.v
	@$(call reset_xcheck,1.3 final top with slice RTL,$(RESET_ECO_RESET_NETLIST_SOURCES),$(OWN_CHECKS_BUILD)/reset_xcheck_reset_eco_netlist)

# SLVT share of the ECO's final cells
check-vt-share-reset-eco: $(RESET_ECO_FINAL_DEF)
	@python3 scripts/check_vt_share.py --level sf_agent_reset_eco --limit-percent $(SLVT_LIMIT_PERCENT) $(RESET_ECO_FINAL_DEF)

# Floorplan and scan targets on the ECO's final DEF
sf_agent_reset_eco-check-floorplan: $(RESET_ECO_FINAL_DEF)
	python3 scripts/check_floorplan.py --level sf_agent --def $< --settings flow/sf_agent/settings.tcl $(TOP_LEF_OPTIONS)

# Flat timing of the ECO top with the slices, one session for each mode
RESET_ECO_FLAT = $(RESET_ECO_BUILD)/flat

flat-timing-reset-eco: $(RESET_ECO_FINAL_NETLIST) $(RESET_ECO_FINAL_SPEF) $(SLICE_FINAL_NETLIST) $(SLICE_FINAL_SPEF)
	mkdir -p $(RESET_ECO_FLAT)
	rm -f $(RESET_ECO_FLAT)/summary_*.txt
	for mode in $(FLAT_TIMING_MODES); do \
		FLAT_MODE=$$mode TOP_NETLIST=$(RESET_ECO_FINAL_NETLIST) TOP_SPEF=$(RESET_ECO_FINAL_SPEF) \
		SLICE_NETLIST=$(SLICE_FINAL_NETLIST) SLICE_SPEF=$(SLICE_FINAL_SPEF) REPORT_DIR=$(RESET_ECO_FLAT) \
		$(PNR) -exit -threads $(THREADS) -log $(RESET_ECO_FLAT)/$$mode.log flow/flat_timing.tcl || exit 1; \
	done
	cat $(RESET_ECO_FLAT)/summary_*.txt

# core_clk insertion of the slice and of the ECO top, from their sign-off runs
INSERTION_RESET_ECO := $(BUILD)/insertion_reset_eco
INSERTION_RESET_ECO_REPORTS = $(patsubst $(INSERTION)/%,$(INSERTION_RESET_ECO)/%,$(INSERTION_REPORTS))

$(INSERTION_RESET_ECO)/sf_slice.%.txt: $$(call insertion_inputs,sf_slice,$$*)
	$(call clock_insertion,sf_slice,$*)

$(INSERTION_RESET_ECO)/sf_agent.%.txt: $$(call insertion_inputs,sf_agent,$$*,sf_agent_reset_eco)
	$(call clock_insertion,sf_agent,$*,sf_agent_reset_eco)

clock-insertion-reset-eco:
	$(MAKE) --no-print-directory -j 1 $(INSERTION_RESET_ECO_REPORTS)
	python3 scripts/clock_insertion.py --reports $(INSERTION_RESET_ECO)

# Bench runs from random power-up states: the patched RTL in CI, and the ECO's netlists in the whole rebuild
RESET_ECO_POWERUP_BUILD = $(BUILD)/powerup_reset_eco
RESET_ECO_POWERUP_NETLIST_MODELS = $(KIT_CELL_MODELS) \
	$(addprefix $(RESET_ECO_SOURCE)/,rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_32x46.sv $(PACKAGE_RTL) rtl/top/sf_top_pkg.sv)

powerup-states-reset-eco powerup-states-reset-eco-synth powerup-states-reset-eco-final: private POWERUP_DESIGN = designs/sf_agent_reset_eco.json

powerup-states-reset-eco: $(RESET_ECO_SOURCE)/patched.stamp
	@$(call powerup_states,patched RTL,$(RESET_ECO_RESET_RTL) $(RESET_ECO_BENCH),$(RESET_ECO_POWERUP_BUILD)/rtl,\
		$(word 1,$(POWERUP_RTL_STATES)),$(word 2,$(POWERUP_RTL_STATES)))

powerup-states-reset-eco-synth: $(RESET_ECO_SOURCE)/patched.stamp $(RESET_ECO_BUILD)/1_synth.v $(SLICE_SYNTH_NETLIST)
	@$(call powerup_netlist_sources,$(RESET_ECO_BUILD)/1_synth.v,$(SLICE_SYNTH_NETLIST),$(RESET_ECO_POWERUP_BUILD)/synth)
	@$(call powerup_states,1.3 synthesized netlists,$(RESET_ECO_POWERUP_NETLIST_MODELS) $(RESET_ECO_POWERUP_BUILD)/synth/vt_cells.v \
		$(SLICE_SYNTH_NETLIST) $(RESET_ECO_BUILD)/1_synth.v $(RESET_ECO_BENCH),$(RESET_ECO_POWERUP_BUILD)/synth,\
		$(word 1,$(POWERUP_NETLIST_STATES)),$(word 2,$(POWERUP_NETLIST_STATES)))

powerup-states-reset-eco-final: $(RESET_ECO_SOURCE)/patched.stamp $(RESET_ECO_FINAL_NETLIST) $(SLICE_FINAL_NETLIST)
	@$(call powerup_netlist_sources,$(RESET_ECO_FINAL_NETLIST),$(SLICE_FINAL_NETLIST),$(RESET_ECO_POWERUP_BUILD)/final)
	@$(call powerup_states,1.3 final netlists,$(RESET_ECO_POWERUP_NETLIST_MODELS) $(RESET_ECO_POWERUP_BUILD)/final/vt_cells.v \
		$(SLICE_FINAL_NETLIST) $(RESET_ECO_FINAL_NETLIST) $(RESET_ECO_BENCH),$(RESET_ECO_POWERUP_BUILD)/final,\
		$(word 1,$(POWERUP_NETLIST_STATES)),$(word 2,$(POWERUP_NETLIST_STATES)))

# The ECO proof must reject one changed gate, the one at the D pin of port 7's new register
test-equiv-reset-eco: $(RESET_ECO_FINAL_NETLIST) $(RESET_ECO_BUILD)/1_synth.v $(SLICE_VIEW)
	@$(call test_equiv_top,$(RESET_ECO_FINAL_NETLIST),$(RESET_ECO_BUILD)/stages,$(SLICE_VIEW),$(RESET_ECO_BUILD)/equiv_bad,$(RESET_ECO_TOP_RTL),gen_peer[7].u_port.flush_unanswered)

# Hand-off views of the ECO top: abstract LEF, and Liberty at each corner in a session of its own
RESET_ECO_VIEW_DIR = $(RESET_ECO_BUILD)/views
RESET_ECO_VIEW_STAGE = $(TOP_ENV) BUILD_DIR=$(RESET_ECO_BUILD) $(PNR) -exit -threads $(THREADS)

sf_agent_reset_eco-views: $(RESET_ECO_VIEW_DIR)/sf_agent.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(RESET_ECO_VIEW_DIR)/sf_agent_$(corner).lib)

$(RESET_ECO_VIEW_DIR)/abstract.stamp: $(RESET_ECO_FINAL_ODB) FORCE
	$(call content_stamp,$< $(TOP_COMMON) flow/sf_agent/abstract.tcl,$(PNR_VERSION))

$(RESET_ECO_VIEW_DIR)/sf_agent.lef: $(RESET_ECO_VIEW_DIR)/abstract.stamp
	$(RESET_ECO_VIEW_STAGE) -log $(RESET_ECO_BUILD)/logs/9_abstract.log flow/sf_agent/abstract.tcl

$(RESET_ECO_VIEW_DIR)/timing.stamp: $(RESET_ECO_FINAL_ODB) $(TOP_SLICE_LIB_TYPICAL) FORCE
	$(call content_stamp,$< $(TOP_COMMON) $(TOP_SLICE_LIB_TYPICAL) flow/sf_agent/timing_view.tcl,$(PNR_VERSION))

$(RESET_ECO_VIEW_DIR)/sf_agent_%.lib: $(RESET_ECO_VIEW_DIR)/timing.stamp
	VIEW_CORNER=$* $(RESET_ECO_VIEW_STAGE) -log $(RESET_ECO_BUILD)/logs/9_view_$*.log flow/sf_agent/timing_view.tcl

# Hand-off of release 1.3
# The slice's files are those of the 1.1 hand-off. The top's are made by the 1.1 recipes, which name
# the hand-off folder and its logs by variable, so these targets give them their own.
RESET_ECO_HANDOFF := $(BUILD)/handoff_1.3
RESET_ECO_HANDOFF_LOGS := $(BUILD)/handoff_1.3_logs
RESET_ECO_SLICE_HANDOFF := $(RESET_ECO_HANDOFF)/sf_slice
RESET_ECO_TOP_HANDOFF := $(RESET_ECO_HANDOFF)/sf_agent
RESET_ECO_SLICE_HANDOFF_FILES = $(patsubst $(HANDOFF)/%,$(RESET_ECO_HANDOFF)/%,$(SLICE_HANDOFF_FILES))
RESET_ECO_TOP_HANDOFF_FILES = $(patsubst $(HANDOFF)/%,$(RESET_ECO_HANDOFF)/%,$(TOP_HANDOFF_FILES))
RESET_ECO_ENV = $(TOP_ENV) BUILD_DIR=$(RESET_ECO_BUILD)

handoff-reset-eco: $(RESET_ECO_HANDOFF)/MANIFEST.txt
	cat $<

$(RESET_ECO_SLICE_HANDOFF)/%: $$(SLICE_HANDOFF)/%
	$(handoff_copy)

$(RESET_ECO_TOP_HANDOFF)/sf_agent.gds: $(RESET_ECO_FINAL_GDS)
	$(handoff_copy)

$(RESET_ECO_TOP_HANDOFF)/sf_agent.v: $(RESET_ECO_FINAL_NETLIST)
	$(handoff_copy)

$(RESET_ECO_TOP_HANDOFF)/sf_agent.lef: $(RESET_ECO_VIEW_DIR)/sf_agent.lef
	$(handoff_copy)

$(RESET_ECO_TOP_HANDOFF)/sf_agent_%.lib: $(RESET_ECO_VIEW_DIR)/sf_agent_%.lib
	$(handoff_copy)

$(RESET_ECO_TOP_HANDOFF)/sf_agent.spef: private HANDOFF_LOGS = $(RESET_ECO_HANDOFF_LOGS)
$(RESET_ECO_TOP_HANDOFF)/sf_agent.%.sdc: private HANDOFF = $(RESET_ECO_HANDOFF)
$(RESET_ECO_TOP_HANDOFF)/sf_agent.%.sdc: private HANDOFF_LOGS = $(RESET_ECO_HANDOFF_LOGS)

$(RESET_ECO_TOP_HANDOFF)/sf_agent.spef: $(RESET_ECO_FINAL_DEF) $(TOP_SLICE_LEF) flow/handoff_spef.tcl
	$(call handoff_spef,sf_agent,$(RESET_ECO_ENV))

RESET_ECO_TOP_HANDOFF_SDC_INPUTS = $(RESET_ECO_TOP_HANDOFF)/sf_agent.spef $(RESET_ECO_FINAL_ODB) $(TOP_SLICE_VIEWS) $(TOP_SLICE_LIB_TYPICAL) \
	flow/common.tcl flow/sf_agent/settings.tcl flow/handoff_sdc.tcl

$(RESET_ECO_TOP_HANDOFF)/sf_agent.func.%.sdc: $(TOP_FUNC_SDC) $(RESET_ECO_TOP_HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,sf_agent,func,$(RESET_ECO_ENV))

$(RESET_ECO_TOP_HANDOFF)/sf_agent.shift.%.sdc: $(TOP_SHIFT_SDC) $(RESET_ECO_TOP_HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,sf_agent,shift,$(RESET_ECO_ENV))

$(RESET_ECO_HANDOFF)/MANIFEST.txt: $$(RESET_ECO_SLICE_HANDOFF_FILES) $$(RESET_ECO_TOP_HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --handoff $(RESET_ECO_HANDOFF) --build $(BUILD) --levels $(HANDOFF_LEVELS) \
		--layout sf_agent=sf_agent_reset_eco --target handoff-reset-eco

# Hand-off timing of release 1.3 against the sign-off runs of the slice and of the ECO top
RESET_ECO_HANDOFF_TIMING := $(BUILD)/handoff_timing_1.3
RESET_ECO_HANDOFF_TIMING_RESULTS = $(patsubst $(HANDOFF_TIMING)/%,$(RESET_ECO_HANDOFF_TIMING)/%,$(HANDOFF_TIMING_RESULTS))

$(RESET_ECO_HANDOFF_TIMING)/%.tsv: private HANDOFF = $(RESET_ECO_HANDOFF)

$(RESET_ECO_HANDOFF_TIMING)/sf_slice.%.tsv: $$(RESET_ECO_SLICE_HANDOFF_FILES) flow/handoff_timing.tcl
	$(call handoff_timing,sf_slice,$(lastword $(subst ., ,$*)),$(RESET_ECO_SLICE_HANDOFF)/sf_slice.$*.sdc,$@)

$(RESET_ECO_HANDOFF_TIMING)/sf_agent.%.tsv: $$(RESET_ECO_TOP_HANDOFF_FILES) $$(RESET_ECO_SLICE_HANDOFF_FILES) flow/handoff_timing.tcl
	$(call handoff_timing,sf_agent,$(lastword $(subst ., ,$*)),$(RESET_ECO_TOP_HANDOFF)/sf_agent.$*.sdc,$@)

handoff-timing-reset-eco: handoff-reset-eco
	$(MAKE) --no-print-directory -j $(HANDOFF_TIMING_JOBS) $(RESET_ECO_HANDOFF_TIMING_RESULTS)
	$(call handoff_timing_compare,$(RESET_ECO_HANDOFF_TIMING),$(HANDOFF_LEVELS),$(HANDOFF_MODES),$(HANDOFF_TIMING_CORNERS)) \
		--signoff-run sf_agent=sf_agent_reset_eco

# DRC windows
# The sign-off's DRC checks a draw of the die's windows. Every window in which either ECO added, removed
# or rerouted anything since the 1.1 top must be drawn at least once on the 1.3 layout, by the sign-off
# run or by a further seed of runs/reset_eco_drc_seeds.txt, each a DRC run of its own outside the whole
# rebuild.
RESET_ECO_DRC := $(RESET_ECO_BUILD)/drc_windows
RESET_ECO_DRC_SEED_FILE := runs/reset_eco_drc_seeds.txt
RESET_ECO_DRC_SEEDS = $(file <$(RESET_ECO_DRC_SEED_FILE))
RESET_ECO_DRC_LEF_OPTIONS = $(foreach lef,$(TOP_GDS_LEFS),--lef $(lef))

reset-eco-drc-windows: $(RESET_ECO_DRC)/changed.txt

$(RESET_ECO_DRC)/changed.txt: $(TOP_FINAL_DEF) $(RESET_ECO_FINAL_DEF) $(RESET_ECO_FINAL_GDS) scripts/eco_drc_windows.py
	python3 scripts/eco_drc_windows.py changed --before $(TOP_FINAL_DEF) --after $(RESET_ECO_FINAL_DEF) --gds $(RESET_ECO_FINAL_GDS) \
		$(RESET_ECO_DRC_LEF_OPTIONS) --out $@

# One DRC run for each seed, done again when the ECO's GDS changes; its exit status is kept, so that a run
# with violations is reported below and not run again.
$(RESET_ECO_DRC)/seed_%.status: $(RESET_ECO_FINAL_GDS) $(RESET_ECO_FINAL_DEF)
	mkdir -p $(@D)
	status=0; signoff run signoff/sf_agent_reset_eco.toml --only drc --seed $* -j $(SIGNOFF_CORES) \
		--out $(BUILD)/signoff/reset_eco_drc_seed_$* > $(RESET_ECO_DRC)/seed_$*.log 2>&1 || status=$$?; \
	tail -n 3 $(RESET_ECO_DRC)/seed_$*.log; echo $$status > $@

reset-eco-drc-draws: $(RESET_ECO_DRC)/changed.txt
	@test -f $(RESET_ECO_DRC_SEED_FILE) || { echo "FAIL: no seed list $(RESET_ECO_DRC_SEED_FILE)"; exit 1; }
	@grep -vqE '^[0-9]+$$|^$$' $(RESET_ECO_DRC_SEED_FILE) && { echo "FAIL: $(RESET_ECO_DRC_SEED_FILE) holds a line that is not a seed"; exit 1; } || true
	$(if $(strip $(RESET_ECO_DRC_SEEDS)),$(MAKE) --no-print-directory -j 1 $(foreach seed,$(RESET_ECO_DRC_SEEDS),$(RESET_ECO_DRC)/seed_$(seed).status))
	python3 scripts/eco_drc_windows.py draws --changed $< --gds $(RESET_ECO_FINAL_GDS) --inputs $(RESET_ECO_FINAL_GDS) $(RESET_ECO_FINAL_DEF) \
		--cache $(RESET_ECO_DRC)/drawn --runs $(RESET_ECO_SIGNOFF) $(foreach seed,$(RESET_ECO_DRC_SEEDS),$(BUILD)/signoff/reset_eco_drc_seed_$(seed))

# The ECO's checks must fail on their bad inputs: port 7's new register taken off its chain, and the ring node
# of the patched RTL without its reset
RESET_ECO_BAD_CASES = $(OWN_CHECKS_BUILD)/bad_cases_reset_eco
RESET_ECO_BAD_NETLIST = $(RESET_ECO_BAD_CASES)/sf_agent_reset_eco_skipped_flop.v
RESET_ECO_BAD_RTL = $(RESET_ECO_BAD_CASES)/rtl_ring_node_no_reset

test-reset-eco-checks: $(RESET_ECO_FINAL_NETLIST) $(RESET_ECO_SCAN_CHAINS) $(SLICE_FINAL_NETLIST) $(RESET_ECO_SOURCE)/patched.stamp
	@mkdir -p $(RESET_ECO_BAD_CASES)

	@test -n "$(RESET_ECO_TEST_PLACE)" || { echo "FAIL: $(RESET_ECO_SCAN_CHAINS) does not list port 7's new register"; exit 1; }
	@python3 tests/cases/scan_shift/skip_flop.py --netlist $(RESET_ECO_FINAL_NETLIST) --chains $(RESET_ECO_SCAN_CHAINS) \
		--chain $(word 1,$(RESET_ECO_TEST_PLACE)) --position $(word 2,$(RESET_ECO_TEST_PLACE)) --out $(RESET_ECO_BAD_NETLIST)
	@$(call must_fail,scan-shift-reset-eco,$(RESET_ECO_BAD_CASES)/scan_shift.log,^FAIL: chain $(word 1,$(RESET_ECO_TEST_PLACE))$(comma),\
		$(call scan_shift,sf_agent,$(RESET_ECO_BAD_NETLIST) $(SLICE_FINAL_NETLIST),$(RESET_ECO_SCAN_OPTIONS),$(TOP_SCAN_MODELS),$(RESET_ECO_BAD_CASES)/scan_shift))

	@rm -rf $(RESET_ECO_BAD_RTL)
	@mkdir -p $(RESET_ECO_BAD_RTL)
	@cp -r $(RESET_ECO_SOURCE)/rtl $(RESET_ECO_BAD_RTL)/
	@patch --quiet -p1 -d $(RESET_ECO_BAD_RTL) < tests/cases/reset_xcheck/ring_node_no_reset.patch
	@$(call must_fail,reset-xcheck-reset-eco,$(RESET_ECO_BAD_CASES)/reset_xcheck.log,^FAIL: ring_out_valid unknown,\
		$(call reset_xcheck,patched RTL without one reset,$(addprefix $(RESET_ECO_BAD_RTL)/,$(RESET_RTL)),$(RESET_ECO_BAD_CASES)/reset_xcheck))

# Picture of the ECO: its new cells and the nets that it routed again
sf_agent_reset_eco-picture: $(RESET_ECO_BUILD)/sf_agent_reset_eco_changes.png

$(RESET_ECO_BUILD)/sf_agent_reset_eco_changes.png: $(RESET_ECO_FINAL_DEF) $(ECO_FINAL_DEF) $(RESET_ECO_BUILD)/eco_3_route.odb \
		flow/sf_agent_reset_eco/picture.tcl
	$(TOP_ENV) PICTURE_DEF=$(RESET_ECO_FINAL_DEF) PICTURE_BEFORE_DEF=$(ECO_FINAL_DEF) \
		PICTURE_NETS=$(RESET_ECO_BUILD)/reports/eco_nets.txt PICTURE_FILE=$@ \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/sf_agent_reset_eco/picture.tcl
