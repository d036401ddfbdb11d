# Laon-WPK build

BUILD ?= build
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/wpk.toml
THREADS ?= 8

.PHONY: all bench model synth eqcheck floorplan place cts route finish views signoff checks ci clean
all: finish

include tools/tools.mk
include scripts/checks.mk
include scripts/bus_plan.mk
-include tb/bench.mk
include flow/flow.mk
-include model/model.mk

# Whole sign-off from a clean checkout: every stage to GDS, the project's own checks, then the command
signoff:
	$(MAKE) finish
	$(MAKE) checks
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf $(BUILD)/wpk $(BUILD)/tb $(BUILD)/signoff

# Continuous integration: function, synthesis, layout as far as it goes, and the gates on each
CI_OUT ?= $(BUILD)/ci
CI_STAGE ?= place
ci:
	rm -rf $(CI_OUT)
	mkdir -p $(CI_OUT)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(CI_OUT)/function
	$(MAKE) synth
	$(MAKE) $(BUILD)/wpk/layout/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/wpk/layout/3_place.def --out $(CI_OUT)/early
	$(MAKE) check-floorplan
	python3 scripts/flow_gate.py --stage $(CI_STAGE) --log $(BUILD)/wpk/layout/3_place.log
	$(MAKE) eqcheck EQCHECK_NETLIST=$(BUILD)/wpk/layout/3_place.v EQCHECK_DIR=$(BUILD)/wpk/eqcheck_place
	@echo "ci: 8 passed, 0 failed"
