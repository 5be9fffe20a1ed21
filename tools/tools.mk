# Team tools: commands, options and the recipes that call them

# Commands
SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy

# Versions that the stage stamps hold
SYNTH_VERSION := $(SYNTH) --version
PNR_VERSION := $(PNR) -version

# Runs a laypnr script in batch
PNR_RUN = $(PNR) -no_splash -exit -threads $(THREADS)

# Macro views of the kit
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
WAY_RAM_LIB := $(KIT_LIB_DIR)/fakeram_256x64.lib
PAYLOAD_RAM_LIB := $(KIT_LIB_DIR)/fakeregfile_32x46.lib

# Scripts whose content every synthesis stamp holds
SYNTH_SCRIPTS := tools/tools.mk tools/synth.tcl

# Synthesis of one level
# Arguments: top module, output folder, SDC, macro views, black boxes, reset inputs, sources.
synthesize = $(SYNTH) tools/synth.tcl -top $(1) -out $(2) -sdc $(3) -macros "$(4)" -blackboxes "$(5)" \
	-resets "$(6)" -sources "$(7)" > $(2)/synth.log 2>&1 || { tail -n 30 $(2)/synth.log; exit 1; }

# Interim slice view for the top's synthesis, written from the synthesized slice netlist
# Arguments: netlist, SDC, view.
slice_view = VIEW_NETLIST=$(1) VIEW_SDC=$(2) VIEW_LIB=$(3) $(PNR_RUN) -log $(3:.lib=.log) tools/slice_view.tcl \
	> /dev/null || { tail -n 30 $(3:.lib=.log); exit 1; }

# Equivalence of a slice netlist with the RTL
# Arguments: netlist, stages folder of its synthesis, work folder, sources.
equiv_slice = tools/equiv_slice.sh $(1) $(2) $(3) $(4)

# Equivalence of a top netlist with the RTL, the slices and payload macros compared at their pins
# Arguments: netlist, stages folder of its synthesis, slice timing view, work folder, sources.
equiv_top = tools/equiv_top.sh $(1) $(2) $(3) $(4) $(5)

# The top proof must end in a difference (exit 1) on a copy of the netlist with one gate changed
# Arguments: as equiv_top, then the register whose D-pin gate is changed.
test_equiv_top = mkdir -p $(4) && python3 scripts/change_gate.py $(1) '$(6)' $(4)/netlist.v && \
	{ tools/equiv_top.sh $(4)/netlist.v $(2) $(3) $(4)/proof $(5) > $(4)/proof.log 2>&1; status=$$?; \
	grep -h -E '^equiv_top:|Verdict' $(4)/proof.log; \
	if [ $$status -eq 1 ]; then echo "PASS: the top proof rejects the changed gate"; \
	else tail -n 5 $(4)/proof.log; echo "FAIL: the top proof ended with exit $$status on the changed gate, not 1"; exit 1; fi; }

# Stage log check: a constraint that matches nothing stops the flow
STAGE_LOG_CHECK := tools/check_stage_log.sh
