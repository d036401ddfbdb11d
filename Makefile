# Laon-WPK build

BUILD ?= build
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/wpk.toml
THREADS ?= 8
PYTHON_EXE ?= python3

.PHONY: all bench model synth equivalence floorplan place cts route power finish views handoff signoff checks ci clean
all: finish

include tools/tools.mk
-include tb/bench.mk
include scripts/checks.mk
include scripts/bus_plan.mk
include flow/flow.mk
include scripts/handoff.mk
-include model/model.mk

# Whole sign-off from a clean checkout: every stage to GDS, the project's own checks, then the command.
# The command runs after the checks, since with other jobs beside it it ran out of memory (runs record
# signoff-04).
# A failing own check does not stop the run; the target fails at the end if any part failed.
# SIGNOFF_FLAGS passes options such as --record to the command.
SIGNOFF_FLAGS ?=
FINAL_NETLIST = $(BUILD)/wpk/layout/6_final.v
signoff:
	$(MAKE) finish
	@failed=""; \
	$(MAKE) checks || failed="$$failed checks"; \
	$(MAKE) check-floorplan || failed="$$failed check-floorplan"; \
	$(MAKE) scan-shift SCAN_SHIFT_NETLIST=$(FINAL_NETLIST) || failed="$$failed scan-shift"; \
	$(MAKE) xreset XRESET_NETLIST=$(FINAL_NETLIST) || failed="$$failed xreset"; \
	$(MAKE) read-latency || failed="$$failed read-latency"; \
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(FINAL_NETLIST) EQUIVALENCE_DIR=$(BUILD)/wpk/equivalence_final \
	  || failed="$$failed equivalence"; \
	echo "signoff: own checks failed:$${failed:- none}"; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS); status=$$?; \
	echo "signoff: own checks failed:$${failed:- none}; the command exited with $$status"; \
	test -z "$$failed" && test $$status -eq 0

clean:
	rm -rf $(BUILD)/wpk $(BUILD)/tb $(BUILD)/signoff

# Continuous integration: function, synthesis, the layout to GDS, and the gates on each.
# Each step that passes is appended to a list, and the last line prints that list.
CI_OUT ?= $(BUILD)/ci
CI_DONE = echo $(1) >> $(CI_OUT)/passed.txt
ci:
	rm -rf $(CI_OUT)
	mkdir -p $(CI_OUT)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function
	@$(call CI_DONE,signoff-function)
	$(MAKE) bench
	@$(call CI_DONE,bench-with-index-check)
	$(MAKE) synth
	@$(call CI_DONE,synthesis)
	$(MAKE) finish
	@$(call CI_DONE,layout)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/wpk/layout/3_place.def --out $(CI_OUT)/early
	@$(call CI_DONE,signoff-early)
	$(MAKE) check-floorplan
	@$(call CI_DONE,floorplan)
	$(MAKE) check-reserved-tracks
	@$(call CI_DONE,reserved-tracks)
	python3 scripts/flow_gate.py --stage place --log $(BUILD)/wpk/layout/3_place.log
	@$(call CI_DONE,gate-place)
	python3 scripts/flow_gate.py --stage cts --log $(BUILD)/wpk/layout/4_cts.log
	@$(call CI_DONE,gate-cts)
	python3 scripts/flow_gate.py --stage route --log $(BUILD)/wpk/layout/5_route.log
	@$(call CI_DONE,gate-route)
	python3 scripts/flow_gate.py --stage power --log $(BUILD)/wpk/layout/5_2_power.log
	@$(call CI_DONE,gate-power)
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(BUILD)/wpk/layout/6_final.v EQUIVALENCE_DIR=$(BUILD)/wpk/equivalence_final
	@$(call CI_DONE,equivalence)
	@echo "ci: $$(wc -l < $(CI_OUT)/passed.txt) steps passed: $$(tr '\n' ' ' < $(CI_OUT)/passed.txt)"
