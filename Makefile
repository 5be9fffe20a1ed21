# Snoop-filter agent: synthesis of both levels, project checks, and the stages that flow/ and model/ add

THREADS := 4
SIGNOFF_CORES := 8
# --release for the release run, which may leave nothing open
SIGNOFF_FLAGS :=
BUILD := build
SLICE_BUILD := $(BUILD)/sf_slice
TOP_BUILD := $(BUILD)/sf_agent

include tools/tools.mk

# Sources
# The macro models under rtl/models are for simulation only.
PACKAGE_RTL := rtl/sf_pkg.sv
LIB_RTL := $(sort $(wildcard rtl/lib/*.sv))
SLICE_RTL := $(PACKAGE_RTL) rtl/lib/sf_way_ram.sv $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL := $(PACKAGE_RTL) $(LIB_RTL) $(sort $(wildcard rtl/top/*.sv))

# Constraints by level and mode
SLICE_FUNC_SDC := constraints/sf_slice.func.sdc
SLICE_SHIFT_SDC := constraints/sf_slice.shift.sdc
TOP_FUNC_SDC := constraints/sf_agent.func.sdc
TOP_SHIFT_SDC := constraints/sf_agent.shift.sdc

# Synthesized netlists and the SDC copies that later stages read
SLICE_SYNTH_NETLIST := $(SLICE_BUILD)/1_synth.v
SLICE_SYNTH_SDC := $(SLICE_BUILD)/1_synth.sdc
TOP_SYNTH_NETLIST := $(TOP_BUILD)/1_synth.v
TOP_SYNTH_SDC := $(TOP_BUILD)/1_synth.sdc

# Slice view read by the top's synthesis
# Until the layout writes the slice's own view, it is written from the synthesized slice netlist.
SLICE_VIEW ?= $(SLICE_BUILD)/sf_slice_synth.lib

# Netlist proved equal to the slice RTL, which the layout stages point at their last netlist
SLICE_EQUIV_NETLIST ?= $(SLICE_SYNTH_NETLIST)

# Targets that CI runs in order, to which included files add their own
CI_STEPS := test-checks synth-slice synth-top equiv-slice

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all ci synth-slice synth-top slice-view equiv-slice equiv-top test-equiv-top check-macros test-checks clean FORCE \
	signoff-function-slice signoff-function-top check-docs

-include flow/flow.mk model/model.mk

# Sign-off groups that need only the sources
SIGNOFF_FUNCTION := lock,design,bench,mutants,coverage
CI_STEPS += signoff-function-slice signoff-function-top check-docs

# Documents parse without a warning
check-docs:
	@for file in doc/*.rst runs/*.rst tools/README.rst; do \
		python3 -m docutils --halt=warning $$file /dev/null || { echo "FAIL: $$file"; exit 1; }; \
	done; echo "PASS: every document parses"

signoff-function-slice:
	signoff run signoff/sf_slice.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/sf_slice.function

signoff-function-top:
	signoff run signoff/sf_agent.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/sf_agent.function

all: synth-slice synth-top

# Every CI step runs, and the summary line counts them; any failed step fails CI.
ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS) check-macros; do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step SLICE_VIEW_DB=$(SLICE_BUILD)/5_3_place.odb; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); \
			failures="$$failures $$step"; \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "failed steps:$$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Content stamps
# A stage depends on a stamp that holds the sha256 of its input files and the version of its tool. The
# stamp is rewritten only when that content changes, so a new date alone never redoes a stage.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

FORCE:

# Slice synthesis
synth-slice: $(SLICE_SYNTH_NETLIST)

$(SLICE_BUILD)/synth.stamp: FORCE
	$(call content_stamp,$(SLICE_RTL) $(SLICE_FUNC_SDC) $(WAY_RAM_LIB) $(SYNTH_SCRIPTS),$(SYNTH_VERSION))

$(SLICE_SYNTH_NETLIST) $(SLICE_SYNTH_SDC) &: $(SLICE_BUILD)/synth.stamp
	$(call synthesize,sf_slice,$(SLICE_BUILD),$(SLICE_FUNC_SDC),$(WAY_RAM_LIB),,core_rst_n,$(SLICE_RTL))
	cat $(SLICE_BUILD)/synth_cells.txt

# Interim slice view
slice-view: $(SLICE_BUILD)/sf_slice_synth.lib

$(SLICE_BUILD)/view.stamp: $(SLICE_SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SLICE_SYNTH_NETLIST) $(SLICE_FUNC_SDC) tools/slice_view.tcl,$(PNR_VERSION))

$(SLICE_BUILD)/sf_slice_synth.lib: $(SLICE_BUILD)/view.stamp
	$(call slice_view,$(SLICE_SYNTH_NETLIST),$(SLICE_FUNC_SDC),$@)

# Top synthesis, with the four slices as hardened blocks
synth-top: $(TOP_SYNTH_NETLIST)

$(TOP_BUILD)/synth.stamp: $(SLICE_VIEW) FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_FUNC_SDC) $(PAYLOAD_RAM_LIB) $(SLICE_VIEW) $(SYNTH_SCRIPTS),$(SYNTH_VERSION))

$(TOP_SYNTH_NETLIST) $(TOP_SYNTH_SDC) &: $(TOP_BUILD)/synth.stamp
	$(call synthesize,sf_agent,$(TOP_BUILD),$(TOP_FUNC_SDC),$(PAYLOAD_RAM_LIB) $(SLICE_VIEW),sf_slice,core_rst_n ring_rst_n,$(TOP_RTL))
	cat $(TOP_BUILD)/synth_cells.txt

# Slice netlist against the slice RTL
equiv-slice: $(SLICE_EQUIV_NETLIST) $(SLICE_SYNTH_NETLIST)
	$(call equiv_slice,$(SLICE_EQUIV_NETLIST),$(SLICE_BUILD)/stages,$(SLICE_BUILD)/equiv,$(SLICE_RTL))

# Routed top netlist against the top RTL
# The slices stay boxes here, since equiv-slice proves them. The slice view is the one that the
# top's synthesis read, so that its stages can guide the proof.
TOP_EQUIV_DIR ?= $(TOP_BUILD)/equiv_top
TOP_EQUIV_BAD_DIR ?= $(TOP_BUILD)/equiv_top_bad

equiv-top: $(TOP_FINAL_NETLIST) $(TOP_SYNTH_NETLIST) $(SLICE_VIEW)
	$(call equiv_top,$(TOP_FINAL_NETLIST),$(TOP_BUILD)/stages,$(SLICE_VIEW),$(TOP_EQUIV_DIR),$(TOP_RTL))

# The proof must reject one changed gate in the pending table's occupancy counter
test-equiv-top: $(TOP_FINAL_NETLIST) $(TOP_SYNTH_NETLIST) $(SLICE_VIEW)
	@$(call test_equiv_top,$(TOP_FINAL_NETLIST),$(TOP_BUILD)/stages,$(SLICE_VIEW),$(TOP_EQUIV_BAD_DIR),$(TOP_RTL),u_pending_table.occupancy[1])

# Withdrawn macro
# The project and everything under build/ are searched once the netlists exist.
check-macros: $(SLICE_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST)
	python3 scripts/check_withdrawn_macro.py . $(BUILD)/

# The withdrawn-macro check must reject its failing case
# Its report names the macro, so it is kept outside the build folder that check-macros searches.
test-checks:
	@report=$$(mktemp); \
	python3 scripts/check_withdrawn_macro.py tests/cases/withdrawn_macro/netlist.v > $$report; \
	status=$$?; \
	cat $$report; \
	if [ $$status -eq 1 ] && grep -q "^FAIL: tests/cases/withdrawn_macro/netlist.v names" $$report; then \
		rm -f $$report; \
		echo "PASS: the check rejects the failing case"; \
	else \
		rm -f $$report; \
		echo "FAIL: the check did not reject the failing case (exit $$status)"; \
		exit 1; \
	fi

clean:
	rm -rf $(SLICE_BUILD) $(TOP_BUILD)

# Whole rebuild and sign-off of release 1.3
# Both levels of release 1.1 go from the committed files to GDS, the 1.1 top's final DEF must be the
# signed-off one, the counter-control ECO of release 1.2 is applied to it and its final DEF must be the
# signed-off one too, and the reset-fault ECO is applied to that. The sign-off command then judges the
# slice and the 1.3 top, and the project's own checks run on the final databases. Every step runs, and
# the last line counts them. make sf_agent-signoff and make sf_agent_eco-signoff still sign off the 1.1
# and 1.2 tops.
SIGNOFF_STEPS := sf_slice-final sf_slice-views sf_slice-signoff sf_agent-final $(SIGNOFF_RESET_ECO_STEPS) \
	scan-shift-slice sf_slice-check-floorplan check-macros test-clock-insertion test-handoff-timing

.PHONY: signoff
signoff:
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "=== $$step, started $$(date -u +%H:%M:%S)"; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); \
			verdict=passed; \
		else \
			failed=$$((failed + 1)); \
			failures="$$failures $$step"; \
			verdict=failed; \
		fi; \
		echo "=== $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "failed steps:$$failures"; fi; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

include flow/handoff.mk flow/insertion.mk
