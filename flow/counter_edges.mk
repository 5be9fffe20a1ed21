# Counter hold and clear of the register block at the edge that performs the write, on the patched RTL

COUNTER_EDGES_BUILD = $(BUILD)/counter_edges
COUNTER_EDGES_BENCH = tests/cases/counter_edges/counter_edges_tb.sv
COUNTER_EDGES_RTL = $(PACKAGE_RTL) rtl/top/sf_top_pkg.sv $(LIB_RTL) rtl/top/sf_registers.sv $(sort $(wildcard rtl/models/*.sv))

.PHONY: counter-edges test-counter-edges

CI_STEPS += counter-edges test-counter-edges

# Arguments: label, folder that holds the rtl/ copy, work folder.
define counter_edges
mkdir -p $(3) && \
{ $(call simulate,counter_edges_tb,$(addprefix $(2)/,$(COUNTER_EDGES_RTL)) $(COUNTER_EDGES_BENCH),,$(3)/sim.log,$(SIM_TIMEOUT_SECONDS)); \
status=$$?; \
grep -E '^(FAIL|counter edges)|COUNTER EDGES' $(3)/sim.log; \
if [ $$status -ne 0 ] || ! grep -q '^COUNTER EDGES PASS' $(3)/sim.log; then grep -q 'COUNTER EDGES' $(3)/sim.log || tail -n 5 $(3)/sim.log; false; fi; } \
	&& echo "PASS: counter hold and clear at the edge of the write, $(1)" \
	|| { echo "FAIL: counter edges of $(1)"; false; }
endef

counter-edges: eco-source
	@$(call counter_edges,patched RTL,$(ECO_SOURCE),$(COUNTER_EDGES_BUILD)/patched)

# Bad input: the clear also drops the event registered at its own edge
COUNTER_EDGES_BAD = $(COUNTER_EDGES_BUILD)/bad_rtl

test-counter-edges: eco-source
	@rm -rf $(COUNTER_EDGES_BAD)
	@mkdir -p $(COUNTER_EDGES_BAD)
	@cp -r $(ECO_SOURCE)/rtl $(COUNTER_EDGES_BAD)/
	@patch --quiet -p1 -d $(COUNTER_EDGES_BAD) < tests/cases/counter_edges/clear_drops_edge_event.patch
	@$(call must_fail,counter-edges,$(COUNTER_EDGES_BUILD)/bad.log,^FAIL: clear at p: COUNT_SNOOPS reads 4$(comma) expected 6,\
		$(call counter_edges,RTL whose clear drops the event of its edge,$(COUNTER_EDGES_BAD),$(COUNTER_EDGES_BUILD)/bad))
