# LOW-POWER GATE CASES
# The simulator runs the locked testbench on the low-power RTL, once unpatched and once for each case that
# forces a gate's enable on; each case must stop on that gate's assertion.
LP_GATE_DESIGN ?= designs/lodm_top_lp.json
LP_GATE_CASES ?= $(sort $(wildcard tests/cases/lp_gates/*.patch))
LP_GATE_OUT ?= $(BUILD_DIR)/own/lp_gates

.PHONY: test-lp-gates
test-lp-gates:
	$(TOOLS_DIR)/lp_gate_cases.sh $(LP_GATE_DESIGN) $(LP_GATE_OUT) $(OWN_SEQ_MODEL) $(LP_GATE_CASES)
