# Hand-off views for chip integration: GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, from their final databases

HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/handoff_logs
HANDOFF_LEVELS := sf_slice sf_agent
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
SLICE_HANDOFF := $(HANDOFF)/sf_slice
TOP_HANDOFF := $(HANDOFF)/sf_agent

# Sign-off's SDC procedures, which the hand-off SDC resolves and leaves out
SIGNOFF_SDC := /opt/signoff/sdc.tcl

# Files of one level: the views, then one SDC for each mode and corner
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .spef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),.$(mode).$(corner).sdc)))
SLICE_HANDOFF_FILES := $(call handoff_files,sf_slice)
TOP_HANDOFF_FILES := $(call handoff_files,sf_agent)

.PHONY: handoff handoff-timing test-handoff-timing

handoff: $(HANDOFF)/MANIFEST.txt
	cat $<

# Copies of what the final databases wrote
handoff_copy = mkdir -p $(@D) && cp $< $@

$(SLICE_HANDOFF)/sf_slice.gds: $(SLICE_FINAL_GDS)
	$(handoff_copy)

$(SLICE_HANDOFF)/sf_slice.v: $(SLICE_FINAL_NETLIST)
	$(handoff_copy)

$(SLICE_HANDOFF)/sf_slice.lef: $(SLICE_VIEW_DIR)/sf_slice.lef
	$(handoff_copy)

$(SLICE_HANDOFF)/sf_slice_%.lib: $(SLICE_VIEW_DIR)/sf_slice_%.lib
	$(handoff_copy)

$(TOP_HANDOFF)/sf_agent.gds: $(TOP_FINAL_GDS)
	$(handoff_copy)

$(TOP_HANDOFF)/sf_agent.v: $(TOP_FINAL_NETLIST)
	$(handoff_copy)

$(TOP_HANDOFF)/sf_agent.lef: $(TOP_VIEW_DIR)/sf_agent.lef
	$(handoff_copy)

$(TOP_HANDOFF)/sf_agent_%.lib: $(TOP_VIEW_DIR)/sf_agent_%.lib
	$(handoff_copy)

# Parasitics, one extraction for every corner
# The router's own extraction leaves out the via resistance, so OpenROAD extracts them from the final
# DEF with the kit's via resistance, as sign-off does.
# Arguments: level, environment of the level's scripts.
handoff_spef = mkdir -p $(@D) $(HANDOFF_LOGS) && $(2) SPEF_FILE=$@ $(OPENROAD) -no_splash -no_init -exit -threads $(THREADS) \
	-log $(HANDOFF_LOGS)/$(1).spef.log flow/handoff_spef.tcl > /dev/null || { tail -n 20 $(HANDOFF_LOGS)/$(1).spef.log; exit 1; }

$(SLICE_HANDOFF)/sf_slice.spef: $(SLICE_FINAL_DEF) flow/handoff_spef.tcl
	$(call handoff_spef,sf_slice,LEVEL=sf_slice BUILD_DIR=$(SLICE_BUILD))

$(TOP_HANDOFF)/sf_agent.spef: $(TOP_FINAL_DEF) $(TOP_SLICE_LEF) flow/handoff_spef.tcl
	$(call handoff_spef,sf_agent,$(TOP_ENV))

# Constraints of each mode at each corner, with the port budgets resolved to numbers
# The mean clock arrival comes from the final database with the hand-off parasitics.
# Arguments: level, mode, environment of the level's scripts.
handoff_sdc = mkdir -p $(HANDOFF_LOGS) && $(3) MODE=$(2) CORNER=$* SDC_SOURCE=constraints/$(1).$(2).sdc SIGNOFF_SDC=$(SIGNOFF_SDC) \
	SPEF_FILE=$(HANDOFF)/$(1)/$(1).spef OUT_FILE=$@ $(PNR_RUN) -log $(HANDOFF_LOGS)/$(1).$(2).$*.sdc.log flow/handoff_sdc.tcl \
	> /dev/null || { rm -f $@; tail -n 20 $(HANDOFF_LOGS)/$(1).$(2).$*.sdc.log; exit 1; }

SLICE_HANDOFF_SDC_INPUTS = $(SLICE_HANDOFF)/sf_slice.spef $(SLICE_FINAL_ODB) flow/common.tcl flow/sf_slice/settings.tcl \
	flow/handoff_sdc.tcl
TOP_HANDOFF_SDC_INPUTS = $(TOP_HANDOFF)/sf_agent.spef $(TOP_FINAL_ODB) $(TOP_SLICE_VIEWS) $(TOP_SLICE_LIB_TYPICAL) \
	flow/common.tcl flow/sf_agent/settings.tcl flow/handoff_sdc.tcl

$(SLICE_HANDOFF)/sf_slice.func.%.sdc: $(SLICE_FUNC_SDC) $(SLICE_HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,sf_slice,func,LEVEL=sf_slice BUILD_DIR=$(SLICE_BUILD))

$(SLICE_HANDOFF)/sf_slice.shift.%.sdc: $(SLICE_SHIFT_SDC) $(SLICE_HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,sf_slice,shift,LEVEL=sf_slice BUILD_DIR=$(SLICE_BUILD))

$(TOP_HANDOFF)/sf_agent.func.%.sdc: $(TOP_FUNC_SDC) $(TOP_HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,sf_agent,func,$(TOP_ENV))

$(TOP_HANDOFF)/sf_agent.shift.%.sdc: $(TOP_SHIFT_SDC) $(TOP_HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,sf_agent,shift,$(TOP_ENV))

# Manifest, rewritten on every call because the commit may have moved
$(HANDOFF)/MANIFEST.txt: $(SLICE_HANDOFF_FILES) $(TOP_HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --build $(BUILD) --levels $(HANDOFF_LEVELS)

# Hand-off timing against sign-off's
# Each level, mode and corner is timed from the hand-off files and the kit alone, in OpenROAD as
# sign-off times it, and set beside the figures of the last whole sign-off run of that level. A top
# session takes about 7 minutes and 2.5 GB on one thread, so four sessions run side by side.
HANDOFF_TIMING := $(BUILD)/handoff_timing
HANDOFF_TIMING_CORNERS := $(HANDOFF_CORNERS)
HANDOFF_TIMING_JOBS := 4
HANDOFF_TIMING_RESULTS := $(foreach level,sf_agent sf_slice,$(foreach mode,$(HANDOFF_MODES), \
	$(foreach corner,$(HANDOFF_TIMING_CORNERS),$(HANDOFF_TIMING)/$(level).$(mode).$(corner).tsv)))

# Arguments: level, corner, SDC, results file.
handoff_timing = mkdir -p $(dir $(4)) && LEVEL=$(1) CORNER=$(2) HANDOFF_DIR=$(HANDOFF) SDC_FILE=$(3) REPORT_FILE=$(4) \
	$(OPENROAD) -no_splash -no_init -exit -threads 1 -log $(4:.tsv=.log) flow/handoff_timing.tcl > /dev/null \
	|| { rm -f $(4); tail -n 20 $(4:.tsv=.log); exit 1; }

$(HANDOFF_TIMING)/sf_slice.%.tsv: $(SLICE_HANDOFF_FILES) flow/handoff_timing.tcl
	$(call handoff_timing,sf_slice,$(lastword $(subst ., ,$*)),$(SLICE_HANDOFF)/sf_slice.$*.sdc,$@)

$(HANDOFF_TIMING)/sf_agent.%.tsv: $(TOP_HANDOFF_FILES) $(SLICE_HANDOFF_FILES) flow/handoff_timing.tcl
	$(call handoff_timing,sf_agent,$(lastword $(subst ., ,$*)),$(TOP_HANDOFF)/sf_agent.$*.sdc,$@)

handoff_timing_compare = python3 scripts/handoff_timing.py --signoff $(BUILD)/signoff --results $(1) --levels $(2) \
	--modes $(3) --corners $(4)

# The sessions run in a make of their own, four at a time, whatever the caller's job count.
handoff-timing: handoff
	$(MAKE) --no-print-directory -j $(HANDOFF_TIMING_JOBS) $(HANDOFF_TIMING_RESULTS)
	$(call handoff_timing_compare,$(HANDOFF_TIMING),$(HANDOFF_LEVELS),$(HANDOFF_MODES),$(HANDOFF_TIMING_CORNERS))

# The comparison must reject an SDC whose budgets count from the clock edge, without the mean arrival
HANDOFF_TIMING_BAD := $(BUILD)/handoff_timing_bad
HANDOFF_BAD_SDC := tests/cases/handoff/sf_slice.func.budgets_from_edge.sdc

test-handoff-timing: $(SLICE_HANDOFF_FILES) $(HANDOFF_BAD_SDC) flow/handoff_timing.tcl
	$(call handoff_timing,sf_slice,SS,$(HANDOFF_BAD_SDC),$(HANDOFF_TIMING_BAD)/sf_slice.func.SS.tsv)
	@if $(call handoff_timing_compare,$(HANDOFF_TIMING_BAD),sf_slice,func,SS) > $(HANDOFF_TIMING_BAD)/compare.log; then \
		cat $(HANDOFF_TIMING_BAD)/compare.log; \
		echo "FAIL: the hand-off timing comparison passed budgets counted from the clock edge"; exit 1; \
	elif grep -q "^FAIL: sf_slice.func.SS setup: .* against sign-off's" $(HANDOFF_TIMING_BAD)/compare.log; then \
		cat $(HANDOFF_TIMING_BAD)/compare.log; \
		echo "PASS: the hand-off timing comparison rejects budgets counted from the clock edge"; \
	else \
		cat $(HANDOFF_TIMING_BAD)/compare.log; \
		echo "FAIL: the hand-off timing comparison failed without the expected setup difference"; exit 1; \
	fi
