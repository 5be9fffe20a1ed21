# The project's own checks beside sign-off: scan shift through every chain, four-state reset, SLVT share

include tools/sim.mk

OWN_CHECKS_BUILD = $(BUILD)/own_checks
KIT_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SIM_TIMEOUT_SECONDS := 600
comma := ,

# The specification's limit
SLVT_LIMIT_PERCENT := 32

.PHONY: own-checks scan-shift-slice scan-shift-top reset-xcheck check-vt-share test-own-checks

own-checks: scan-shift-slice scan-shift-top reset-xcheck reset-paths check-vt-share

# Each runs in seconds, so CI takes them all.
CI_STEPS += scan-shift-slice scan-shift-top reset-xcheck check-vt-share test-own-checks

# Scan shift
# Arguments: top module, netlists (the level's own first), chain options, macro models, work folder.
# The kit models RVT cells only, so the other thresholds get views of their RVT twins, and the kit's own
# ICGx1 model serves the netlists, which name that cell directly.
define scan_shift
{ test -n "$(KIT_CELL_MODELS)" || { echo "FAIL: no cell models of the kit under $(FLOW_HOME)"; false; }; } && \
mkdir -p $(5) && \
python3 scripts/scan_shift_bench.py --top $(1) --netlist $(firstword $(2)) $(3) --out $(5) && \
python3 scripts/vt_cell_views.py --netlists $(2) --cell-models $(KIT_CELL_MODELS) --out $(5)/vt_cells.v && \
{ $(call simulate,scan_shift_tb,$(KIT_CELL_MODELS) $(5)/vt_cells.v $(4) $(2) $(5)/scan_shift_tb.sv,+chains=$(5)/chains.txt,$(5)/sim.log,$(SIM_TIMEOUT_SECONDS)); \
status=$$?; \
grep -E '^(PASS|FAIL)|SCAN SHIFT' $(5)/sim.log; \
if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(5)/sim.log; then grep -q 'SCAN SHIFT' $(5)/sim.log || tail -n 5 $(5)/sim.log; false; fi; }
endef

SLICE_SCAN_NETLIST = $(SLICE_BUILD)/5_3_place.v
TOP_SCAN_NETLIST = $(TOP_BUILD)/5_3_place.v
SLICE_SCAN_CHAINS = $(SLICE_BUILD)/scan_chains.txt
TOP_SCAN_CHAINS = $(TOP_BUILD)/scan_chains.txt
SLICE_SCAN_MODELS = rtl/models/fakeram_256x64.sv
TOP_SCAN_MODELS = rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_32x46.sv

# The top runs with the slices' own stitched netlist in place of the blocks, so chains 0 to 15 are shifted end to end.
TOP_BLOCK_CHAINS = --block-netlist $(SLICE_SCAN_NETLIST) --block-chains $(SLICE_SCAN_CHAINS) --blocks 4

scan-shift-slice: $(SLICE_SCAN_NETLIST)
	@$(call scan_shift,sf_slice,$(SLICE_SCAN_NETLIST),--chains $(SLICE_SCAN_CHAINS),$(SLICE_SCAN_MODELS),$(OWN_CHECKS_BUILD)/scan_shift_sf_slice) \
		&& echo "PASS: scan shift through every chain of sf_slice" \
		|| { echo "FAIL: scan shift of sf_slice"; exit 1; }

scan-shift-top: $(TOP_SCAN_NETLIST) $(SLICE_SCAN_NETLIST)
	@$(call scan_shift,sf_agent,$(TOP_SCAN_NETLIST) $(SLICE_SCAN_NETLIST),--chains $(TOP_SCAN_CHAINS) $(TOP_BLOCK_CHAINS),$(TOP_SCAN_MODELS),$(OWN_CHECKS_BUILD)/scan_shift_sf_agent) \
		&& echo "PASS: scan shift through every chain of sf_agent, slices included" \
		|| { echo "FAIL: scan shift of sf_agent"; exit 1; }

# Four-state reset
# Arguments: label, sources, work folder.
define reset_xcheck
mkdir -p $(3) && \
{ $(call simulate,reset_xcheck_tb,$(2) tests/cases/reset_xcheck/reset_xcheck_tb.sv,,$(3)/sim.log,$(SIM_TIMEOUT_SECONDS)); \
status=$$?; \
grep -E '^(PASS|FAIL)|RESET XCHECK|reset check' $(3)/sim.log; \
if [ $$status -ne 0 ] || ! grep -q '^RESET XCHECK PASS' $(3)/sim.log; then grep -q 'RESET XCHECK' $(3)/sim.log || tail -n 5 $(3)/sim.log; false; fi; } \
	&& echo "PASS: no control output unknown after reset, $(1)" \
	|| { echo "FAIL: reset check of $(1)"; false; }
endef

# The packages come first, and the RTL runs with the project's own clock-gate and macro models.
RESET_RTL = $(PACKAGE_RTL) rtl/top/sf_top_pkg.sv $(LIB_RTL) $(sort $(wildcard rtl/slice/*.sv)) \
	$(filter-out rtl/top/sf_top_pkg.sv,$(sort $(wildcard rtl/top/*.sv))) $(sort $(wildcard rtl/models/*.sv))

# The synthesized top runs with the slice RTL and the kit's cell models, its clock gate included.
RESET_NETLIST_SOURCES = $(KIT_CELL_MODELS) $(OWN_CHECKS_BUILD)/reset_xcheck_netlist/vt_cells.v \
	rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_32x46.sv $(SLICE_RTL) $(TOP_SYNTH_NETLIST)

reset-xcheck: $(TOP_SYNTH_NETLIST)
	@$(call reset_xcheck,RTL,$(RESET_RTL),$(OWN_CHECKS_BUILD)/reset_xcheck_rtl)
	@test -n "$(KIT_CELL_MODELS)" || { echo "FAIL: no cell models of the kit under $(FLOW_HOME)"; exit 1; }
	@python3 scripts/vt_cell_views.py --netlists $(TOP_SYNTH_NETLIST) --cell-models $(KIT_CELL_MODELS) \
		--out $(OWN_CHECKS_BUILD)/reset_xcheck_netlist/vt_cells.v
	@$(call reset_xcheck,synthesized top with slice RTL,$(RESET_NETLIST_SOURCES),$(OWN_CHECKS_BUILD)/reset_xcheck_netlist)

# SLVT share of each level's placed cells
check-vt-share: $(SLICE_BUILD)/5_3_place.def $(TOP_BUILD)/5_3_place.def
	@python3 scripts/check_vt_share.py --level sf_slice --limit-percent $(SLVT_LIMIT_PERCENT) $(SLICE_BUILD)/5_3_place.def
	@python3 scripts/check_vt_share.py --level sf_agent --limit-percent $(SLVT_LIMIT_PERCENT) $(TOP_BUILD)/5_3_place.def

# Each check must fail on its bad input
# Arguments: check name, log, the line that the failure must print (an extended regular expression), command.
define must_fail
if ( $(4) ) > $(2) 2>&1; then \
	cat $(2); echo "FAIL: $(1) passed its bad input"; exit 1; \
elif grep -qE '$(3)' $(2); then \
	grep -m 3 -E '$(3)' $(2); echo "PASS: $(1) fails on its bad input"; \
else \
	cat $(2); echo "FAIL: $(1) failed on its bad input without the expected report"; exit 1; \
fi
endef

# Bad inputs: chain 2 of the slice and chain 19 of the top each lose their flop at position 100 from the shift
# path, the ring node keeps its pending-response flag through reset, and the reset synchronizers take a third
# stage, so that every output is defined one edge later than the Resets section says.
BAD_CASES = $(OWN_CHECKS_BUILD)/bad_cases
BAD_SLICE_NETLIST = $(BAD_CASES)/sf_slice_skipped_flop.v
BAD_TOP_NETLIST = $(BAD_CASES)/sf_agent_skipped_flop.v
BAD_RTL = $(BAD_CASES)/rtl_ring_node_no_reset
BAD_SYNC_RTL = $(BAD_CASES)/rtl_reset_sync_three_stages

test-own-checks: $(SLICE_SCAN_NETLIST) $(TOP_SCAN_NETLIST)
	@mkdir -p $(BAD_CASES)

	@python3 tests/cases/scan_shift/skip_flop.py --netlist $(SLICE_SCAN_NETLIST) --chains $(SLICE_SCAN_CHAINS) \
		--chain 2 --position 100 --out $(BAD_SLICE_NETLIST)
	@$(call must_fail,scan-shift-slice,$(BAD_CASES)/scan_shift_sf_slice.log,^FAIL: chain 2$(comma),\
		$(call scan_shift,sf_slice,$(BAD_SLICE_NETLIST),--chains $(SLICE_SCAN_CHAINS),$(SLICE_SCAN_MODELS),$(BAD_CASES)/scan_shift_sf_slice))

	@python3 tests/cases/scan_shift/skip_flop.py --netlist $(TOP_SCAN_NETLIST) --chains $(TOP_SCAN_CHAINS) \
		--chain 19 --position 100 --out $(BAD_TOP_NETLIST)
	@$(call must_fail,scan-shift-top,$(BAD_CASES)/scan_shift_sf_agent.log,^FAIL: chain 19$(comma),\
		$(call scan_shift,sf_agent,$(BAD_TOP_NETLIST) $(SLICE_SCAN_NETLIST),--chains $(TOP_SCAN_CHAINS) $(TOP_BLOCK_CHAINS),$(TOP_SCAN_MODELS),$(BAD_CASES)/scan_shift_sf_agent))

	@rm -rf $(BAD_RTL)
	@mkdir -p $(BAD_RTL)
	@cp -r rtl $(BAD_RTL)/
	@patch --quiet -p1 -d $(BAD_RTL) < tests/cases/reset_xcheck/ring_node_no_reset.patch
	@$(call must_fail,reset-xcheck,$(BAD_CASES)/reset_xcheck.log,^FAIL: ring_out_valid unknown,\
		$(call reset_xcheck,RTL without one reset,$(addprefix $(BAD_RTL)/,$(RESET_RTL)),$(BAD_CASES)/reset_xcheck))

	@rm -rf $(BAD_SYNC_RTL)
	@mkdir -p $(BAD_SYNC_RTL)
	@cp -r rtl $(BAD_SYNC_RTL)/
	@patch --quiet -p1 -d $(BAD_SYNC_RTL) < tests/cases/reset_xcheck/reset_sync_three_stages.patch
	@$(call must_fail,reset-xcheck,$(BAD_CASES)/reset_xcheck_late.log,^FAIL: req0_ready unknown at 2.500 ns,\
		$(call reset_xcheck,RTL with a late reset,$(addprefix $(BAD_SYNC_RTL)/,$(RESET_RTL)),$(BAD_CASES)/reset_xcheck_late))

	@$(call must_fail,check-vt-share,$(BAD_CASES)/check_vt_share.log,^FAIL: sf_slice SLVT 2 of 4 cells,\
		python3 scripts/check_vt_share.py --level sf_slice --limit-percent $(SLVT_LIMIT_PERCENT) tests/cases/vt_share/too_many_slvt.def)
