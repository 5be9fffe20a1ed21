# Bench runs from random power-up states, and a trace of the first edges after power-up
# Every run of the sign-off bench starts with every register of the design at a random value. CI runs the
# RTL, and the whole rebuild also runs the synthesized and final netlists.

POWERUP_BUILD = $(BUILD)/powerup
POWERUP_JOBS := 10
POWERUP_TIMEOUT_SECONDS := 3600
BENCH_FILES = $(shell cat tb/bench.f)

# States: every run from 1 to the first number, and the latency run, the shortest, from 1 to the second.
# The fault of release 1.0 and of the 1.1 candidate showed from about 2 states in 80.
POWERUP_RTL_STATES := 48 160
POWERUP_NETLIST_STATES := 8 160

POWERUP_NETLIST_MODELS = $(KIT_CELL_MODELS) rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_32x46.sv $(PACKAGE_RTL) \
	rtl/top/sf_top_pkg.sv

.PHONY: powerup-states powerup-states-synth powerup-states-final test-powerup-states ring-powerup-trace

# Design whose bench runs are run, which the ECO's targets set to its own
POWERUP_DESIGN ?= designs/sf_agent.json

# Arguments: label, sources, work folder, states of every run, states of the latency run.
define powerup_states
mkdir -p $(3) && printf '%s\n' $(2) > $(3)/sources.f && \
{ $(call verilate_bench,sf_agent_tb,$(3)/sources.f,$(3)/obj,$(3)/build.log) && \
python3 scripts/powerup_states.py --bench $(3)/obj/bench --design $(POWERUP_DESIGN) \
	--state-args '$(RANDOM_STATE_ARGS)' --states $(4) --more-states $(5) --jobs $(POWERUP_JOBS) \
	--timeout-s $(POWERUP_TIMEOUT_SECONDS) --out $(3)/runs; } \
	&& echo "PASS: every bench run from random power-up states, $(1)" \
	|| { echo "FAIL: bench runs from random power-up states, $(1)"; false; }
endef

# Netlist sources: the top's netlist, the slice's, and views of the LVT and SLVT cells that they use
# Arguments: top netlist, slice netlist, work folder.
define powerup_netlist_sources
{ test -n "$(KIT_CELL_MODELS)" || { echo "FAIL: no cell models of the kit under $(FLOW_HOME)"; false; }; } && \
mkdir -p $(3) && \
python3 scripts/vt_cell_views.py --netlists $(1) $(2) --cell-models $(KIT_CELL_MODELS) --out $(3)/vt_cells.v
endef

CI_STEPS += powerup-states test-powerup-states

powerup-states:
	@$(call powerup_states,RTL,$(RESET_RTL) $(BENCH_FILES),$(POWERUP_BUILD)/rtl,$(word 1,$(POWERUP_RTL_STATES)),$(word 2,$(POWERUP_RTL_STATES)))

powerup-states-synth: $(TOP_SYNTH_NETLIST) $(SLICE_SYNTH_NETLIST)
	@$(call powerup_netlist_sources,$(TOP_SYNTH_NETLIST),$(SLICE_SYNTH_NETLIST),$(POWERUP_BUILD)/synth)
	@$(call powerup_states,synthesized netlists,$(POWERUP_NETLIST_MODELS) $(POWERUP_BUILD)/synth/vt_cells.v \
		$(SLICE_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST) $(BENCH_FILES),$(POWERUP_BUILD)/synth,$(word 1,$(POWERUP_NETLIST_STATES)),$(word 2,$(POWERUP_NETLIST_STATES)))

powerup-states-final: $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST)
	@$(call powerup_netlist_sources,$(TOP_FINAL_NETLIST),$(SLICE_FINAL_NETLIST),$(POWERUP_BUILD)/final)
	@$(call powerup_states,final netlists,$(POWERUP_NETLIST_MODELS) $(POWERUP_BUILD)/final/vt_cells.v \
		$(SLICE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(BENCH_FILES),$(POWERUP_BUILD)/final,$(word 1,$(POWERUP_NETLIST_STATES)),$(word 2,$(POWERUP_NETLIST_STATES)))

# Bad input: the bench of the 1.1 candidate, which judged the ring output of the second edge after power-up
POWERUP_BAD = $(POWERUP_BUILD)/bad_bench

test-powerup-states:
	@rm -rf $(POWERUP_BAD) && mkdir -p $(POWERUP_BAD) && cp -r tb $(POWERUP_BAD)/
	@patch --quiet -p1 -d $(POWERUP_BAD) < tests/cases/powerup_states/judge_second_edge.patch
	@$(call must_fail,powerup-states,$(POWERUP_BAD)/check.log,^FAIL: test=latency from state .*while the ring node is in reset,\
		$(call powerup_states,bench of the 1.1 candidate,$(RESET_RTL) $(addprefix $(POWERUP_BAD)/,$(BENCH_FILES)),$(POWERUP_BAD)/work,0,160))

# Trace of one state: make ring-powerup-trace POWERUP_TRACE_STATE=N
POWERUP_TRACE_STATE := 2

ring-powerup-trace:
	@mkdir -p $(POWERUP_BUILD)/trace
	@printf '%s\n' $(RESET_RTL) $(BENCH_FILES) tests/cases/powerup_trace/ring_powerup_trace.sv > $(POWERUP_BUILD)/trace/sources.f
	@$(call verilate_bench,ring_powerup_trace,$(POWERUP_BUILD)/trace/sources.f,$(POWERUP_BUILD)/trace/obj,$(POWERUP_BUILD)/trace/build.log)
	@$(POWERUP_BUILD)/trace/obj/bench +test=latency +period_ns=1.25 $(subst {state},$(POWERUP_TRACE_STATE),$(RANDOM_STATE_ARGS)) \
		| grep -E '^(RING|CORE)|ERROR'
