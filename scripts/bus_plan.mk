# Bus plan

BUS_PLAN_DIR ?= $(BUILD)/busplan
BUS_PLAN_SOURCE ?= $(BUILD)/wpk/layout
BUS_PLAN_DB ?= $(BUS_PLAN_DIR)/6_final.odb
BUS_PLAN_SPEF ?= $(BUS_PLAN_DIR)/6_final.spef
BUS_PLAN_DEF ?= $(BUS_PLAN_DIR)/6_final.def
BUS_PLAN_TABLE ?= $(BUS_PLAN_DIR)/bus_plan.tsv
BUS_PLAN_THREADS ?= 2
BUS_PLAN_PAGE ?= doc/bus_plan.rst

# Name the latest route run of the runs record and its commit, unless given
BUS_PLAN_RUN ?= $(shell awk -F, '$$4 == "route" {run = $$1} END {print run}' runs/runs.csv)
BUS_PLAN_COMMIT ?= $(shell awk -F, -v run='$(BUS_PLAN_RUN)' '$$1 == run {commit = $$3} END {print commit}' runs/runs.csv)

# Copy the final layout, so that a layout run in progress cannot change it under the script
bus-plan-copy:
	mkdir -p $(BUS_PLAN_DIR)
	cp -p $(BUS_PLAN_SOURCE)/6_final.odb $(BUS_PLAN_SOURCE)/6_final.def $(BUS_PLAN_SOURCE)/6_final.spef $(BUS_PLAN_DIR)/

bus-plan:
	@test -n '$(BUS_PLAN_RUN)' -a -n '$(BUS_PLAN_COMMIT)' || \
	  { echo "bus plan: FAILED, no route run in runs/runs.csv; name one with BUS_PLAN_RUN and BUS_PLAN_COMMIT"; exit 1; }
	@mkdir -p $(BUS_PLAN_DIR)
	BUS_PLAN_DB=$(BUS_PLAN_DB) BUS_PLAN_SPEF=$(BUS_PLAN_SPEF) BUS_PLAN_TABLE=$(BUS_PLAN_TABLE) \
	  BUS_PLAN_THREADS=$(BUS_PLAN_THREADS) $(PNR) -exit scripts/bus_plan.tcl > $(BUS_PLAN_DIR)/bus_plan.log 2>&1; \
	  status=$$?; grep -E '^bus plan' $(BUS_PLAN_DIR)/bus_plan.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^bus plan: wrote' $(BUS_PLAN_DIR)/bus_plan.log; then \
	    echo "bus plan: FAILED, see $(BUS_PLAN_DIR)/bus_plan.log"; exit 1; fi
	python3 scripts/bus_plan_rst.py --table $(BUS_PLAN_TABLE) --run '$(BUS_PLAN_RUN)' --commit '$(BUS_PLAN_COMMIT)' \
	  --runs runs/runs.csv --def $(BUS_PLAN_DEF) --out $(BUS_PLAN_PAGE)

.PHONY: bus-plan-copy bus-plan
