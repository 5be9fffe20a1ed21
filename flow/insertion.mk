# core_clk insertion delay of both routed levels as the sign-off's timing sees it, and the slices against the top

INSERTION := $(BUILD)/insertion
INSERTION_CORNERS := SS FF
INSERTION_REPORTS := $(foreach level,sf_slice sf_agent,$(foreach corner,$(INSERTION_CORNERS),$(INSERTION)/$(level).$(corner).txt))

.PHONY: clock-insertion test-clock-insertion

# Each session reads the layout, parasitics and libraries of the level's last sign-off run.
# Arguments: level, corner, and the sign-off run's name where it is not the level's.
clock_insertion = mkdir -p $(@D) && LEVEL=$(1) CORNER=$(2) SIGNOFF_DIR=$(BUILD)/signoff/$(or $(3),$(1)) \
	SDC_FILE=constraints/$(1).func.sdc REPORT_FILE=$@ $(OPENROAD) -no_splash -no_init -exit -threads $(THREADS) \
	flow/clock_insertion.tcl > $(@:.txt=.log) 2>&1 || { rm -f $@; tail -n 20 $(@:.txt=.log); exit 1; }

insertion_inputs = $(addprefix $(BUILD)/signoff/$(or $(3),$(1))/,layout/final.odb parasitics/$(2).spef timing/func/$(2)/sta.tcl) \
	constraints/$(1).func.sdc flow/clock_insertion.tcl

define insertion_report
$(INSERTION)/$(1).$(2).txt: $(call insertion_inputs,$(1),$(2))
	$$(call clock_insertion,$(1),$(2))
endef
$(foreach level,sf_slice sf_agent,$(foreach corner,$(INSERTION_CORNERS),$(eval $(call insertion_report,$(level),$(corner)))))

# The sessions run one at a time, since each takes four threads.
clock-insertion:
	$(MAKE) --no-print-directory -j 1 $(INSERTION_REPORTS)
	python3 scripts/clock_insertion.py --reports $(INSERTION)

# The comparison must reject a report without a figure, and slices clocked 80 ps after the top
# Arguments: case folder, expected failure line.
insertion_bad_case = if python3 scripts/clock_insertion.py --reports $(1) > $(INSERTION)/test.log 2>&1; then \
		cat $(INSERTION)/test.log; echo "FAIL: the insertion check passed $(1)"; exit 1; \
	elif grep -q "^FAIL: $(2)" $(INSERTION)/test.log; then \
		grep "^FAIL: " $(INSERTION)/test.log; echo "PASS: the insertion check rejects $(1)"; \
	else \
		cat $(INSERTION)/test.log; echo "FAIL: the insertion check failed $(1) without the expected line"; exit 1; \
	fi

test-clock-insertion:
	@mkdir -p $(INSERTION)
	@$(call insertion_bad_case,tests/cases/clock_insertion/missing_figure,.*sf_agent.SS.txt lacks register_arrival_mean)
	@$(call insertion_bad_case,tests/cases/clock_insertion/slices_late,SS slice registers +80.0 ps from the top's)
