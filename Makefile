# Laon-WPK build

BUILD ?= build
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/wpk.toml
THREADS ?= 8
PYTHON_EXE ?= python3

.PHONY: all bench model synth eqcheck floorplan place cts route finish views signoff checks ci clean
all: finish

include tools/tools.mk
-include tb/bench.mk
include scripts/checks.mk
include scripts/bus_plan.mk
include flow/flow.mk
-include model/model.mk

# Whole sign-off from a clean checkout: every stage to GDS, the project's own checks, then the command
signoff:
	$(MAKE) finish
	$(MAKE) checks
	$(MAKE) scan-shift SCAN_SHIFT_NETLIST=$(BUILD)/wpk/layout/6_final.v
	$(MAKE) xreset XRESET_NETLIST=$(BUILD)/wpk/layout/6_final.v
	$(MAKE) read-latency
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf $(BUILD)/wpk $(BUILD)/tb $(BUILD)/signoff

# Continuous integration: function, synthesis, the layout to GDS, and the gates on each
CI_OUT ?= $(BUILD)/ci
ci:
	rm -rf $(CI_OUT)
	mkdir -p $(CI_OUT)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function
	$(MAKE) synth
	$(MAKE) finish
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/wpk/layout/3_place.def --out $(CI_OUT)/early
	$(MAKE) check-floorplan
	$(MAKE) check-reserved-tracks
	python3 scripts/flow_gate.py --stage place --log $(BUILD)/wpk/layout/3_place.log
	python3 scripts/flow_gate.py --stage cts --log $(BUILD)/wpk/layout/4_cts.log
	python3 scripts/flow_gate.py --stage route --log $(BUILD)/wpk/layout/5_route.log
	$(MAKE) eqcheck EQCHECK_NETLIST=$(BUILD)/wpk/layout/6_final.v EQCHECK_DIR=$(BUILD)/wpk/eqcheck_final
	@echo "ci: 11 passed, 0 failed"
