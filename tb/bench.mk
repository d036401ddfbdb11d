# Laon-WPK testbench runs

BUILD ?= build
DESIGN_JSON ?= design.json
TB_DIR ?= $(BUILD)/tb
TB_TOP ?= wpk_tb
TB_FILES ?= tb/wpk_ref.sv tb/wpk_port_check.sv tb/wpk_index_check.sv tb/wpk_read_data_check.sv tb/wpk_tb.sv
# A run is a test name, with :N for a seed other than TB_SEED
TB_RUNS ?= workload ends count planes readpath evict core_reset apb_reset registers errors mixed mixed:2
TB_PERIOD_NS ?= 0.892
TB_SEED ?= 1
TB_JOBS ?= 4
TB_VERILATOR ?= verilator

# Design sources: design.json once it exists, else every RTL file
ifneq ($(wildcard $(DESIGN_JSON)),)
TB_RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
else
TB_RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
endif
TB_MODELS ?= $(sort $(wildcard sim/macros/*.v)) $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

# Four-state simulator command: list file, top, seed
SIM_FOUR_STATE_RUN ?= $(SIM_FOUR_STATE) -f $(1) --top $(2)

TB_BINARY := $(TB_DIR)/verilator/V$(TB_TOP)

$(TB_BINARY): $(TB_FILES) $(TB_RTL_FILES) $(TB_MODELS)
	mkdir -p $(TB_DIR)/verilator
	$(TB_VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(TB_JOBS) --top-module $(TB_TOP) -Mdir $(TB_DIR)/verilator \
	  $(TB_MODELS) $(TB_RTL_FILES) $(TB_FILES) > $(TB_DIR)/verilator.log 2>&1 \
	  || { tail -40 $(TB_DIR)/verilator.log; exit 1; }

# Judge a run log: the last line that the simulator did not add must be BENCH PASS.
# Both bound checkers must also have announced themselves, because a bind that finds no module is silent.
TB_JUDGE = python3 -c 'import sys; lines = [l.rstrip() for l in open(sys.argv[1], errors="replace")]; \
	own = [l for l in lines if l and not l.startswith("- ")]; \
	bad = [l for l in lines if "BENCH FAIL" in l or l.startswith("%Error") or "Assertion failed" in l]; \
	bound = all(any(l.startswith(c) for l in lines) for c in ("index check in ", "read data check in ")); \
	sys.exit(0 if own and own[-1] == "BENCH PASS" and not bad and bound else 1)'

bench: $(TB_BINARY)
	@start=$$(date +%s.%N); passed=0; failed=0; \
	for run in $(TB_RUNS); do \
	  test=$${run%%:*}; seed=$(TB_SEED); case $$run in *:*) seed=$${run#*:};; esac; run=$$test.$$seed; \
	  timeout 120 $(TB_BINARY) +test=$$test +seed=$$seed +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/$$run.log 2>&1; \
	  if $(TB_JUDGE) $(TB_DIR)/$$run.log; then passed=$$((passed + 1)); echo "run $$run: pass"; \
	  else failed=$$((failed + 1)); echo "run $$run: FAIL (see $(TB_DIR)/$$run.log)"; grep -m 5 'BENCH FAIL' $(TB_DIR)/$$run.log; fi; \
	  grep -h '^FIGURE' $(TB_DIR)/$$run.log || true; \
	done; \
	echo "runs took $$(python3 -c "import time, sys; print(round(time.time() - float(sys.argv[1]), 1))" $$start) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

bench-four-state:
	@mkdir -p $(TB_DIR)/four_state
	@printf '%s\n' $(TB_MODELS) $(TB_RTL_FILES) $(TB_FILES) > $(TB_DIR)/four_state/files.f
	@passed=0; failed=0; \
	for run in $(TB_RUNS); do \
	  test=$${run%%:*}; seed=$(TB_SEED); case $$run in *:*) seed=$${run#*:};; esac; run=$$test.$$seed; \
	  timeout 900 $(call SIM_FOUR_STATE_RUN,$(TB_DIR)/four_state/files.f,$(TB_TOP),$$seed) \
	    +test=$$test +seed=$$seed +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/four_state/$$run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && $(TB_JUDGE) $(TB_DIR)/four_state/$$run.log; then passed=$$((passed + 1)); echo "run $$run: pass"; \
	  else failed=$$((failed + 1)); echo "run $$run: FAIL (see $(TB_DIR)/four_state/$$run.log)"; grep -m 5 'BENCH FAIL' $(TB_DIR)/four_state/$$run.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: bench bench-four-state
