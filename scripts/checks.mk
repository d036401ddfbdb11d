# Laon-WPK netlist checks

BUILD ?= build
DFT_DIR ?= $(BUILD)/dft
CHECK_TIMEOUT ?= 900

# Scan shift through every chain
SCAN_SHIFT_NETLIST ?= $(BUILD)/wpk/layout/6_final.v
SCAN_SHIFT_CHAINS ?= $(BUILD)/wpk/layout/scan_chains.txt
SCAN_SHIFT_DIR ?= $(DFT_DIR)/scan_shift

scan-shift:
	python3 scripts/scan_shift.py prepare --netlist $(SCAN_SHIFT_NETLIST) --chains $(SCAN_SHIFT_CHAINS) --out $(SCAN_SHIFT_DIR)
	@echo "scan shift: simulating"
	@start=$$(date +%s); \
	timeout $(CHECK_TIMEOUT) $(call SIM_FOUR_STATE_RUN,$(SCAN_SHIFT_DIR)/files.f,scan_shift_tb,1) > $(SCAN_SHIFT_DIR)/sim.log 2>&1; \
	status=$$?; echo "scan shift: simulation took $$(( $$(date +%s) - start )) s"; \
	python3 scripts/scan_shift.py judge --out $(SCAN_SHIFT_DIR) --log $(SCAN_SHIFT_DIR)/sim.log --status $$status

# Outputs known after reset, from an unknown start
XRESET_NETLIST ?= $(BUILD)/wpk/synth/wpk.v
XRESET_DIR ?= $(DFT_DIR)/xreset
XRESET_SEED ?= 1
XRESET_CORE_CYCLES ?= 64
XRESET_APB_CYCLES ?= 6

xreset:
	python3 scripts/xreset.py prepare --netlist $(XRESET_NETLIST) --out $(XRESET_DIR)
	@echo "xreset: simulating"
	@start=$$(date +%s); \
	timeout $(CHECK_TIMEOUT) $(call SIM_FOUR_STATE_RUN,$(XRESET_DIR)/files.f,xreset_tb,$(XRESET_SEED)) \
	  +core_reset_cycles=$(XRESET_CORE_CYCLES) +apb_reset_cycles=$(XRESET_APB_CYCLES) > $(XRESET_DIR)/sim.log 2>&1; \
	status=$$?; echo "xreset: simulation took $$(( $$(date +%s) - start )) s"; \
	python3 scripts/xreset.py judge --out $(XRESET_DIR) --log $(XRESET_DIR)/sim.log --status $$status

.PHONY: scan-shift xreset

# Read latency at the pins, from the bench's workload run
read-latency: $(TB_BINARY)
	mkdir -p $(TB_DIR)
	$(TB_BINARY) +test=workload +seed=1 +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/read_latency.log 2>&1; \
	python3 scripts/read_latency.py --log $(TB_DIR)/read_latency.log

.PHONY: read-latency

# Estimate of the static drop for a variant of the power grid on a placed database
GRID_DB ?= $(BUILD)/wpk/layout/3_place.odb
GRID_OUT ?= $(BUILD)/grid_drop
GRID_OVERRIDES ?=
GRID_ROUTE ?= 0
grid-drop:
	GRID_DB=$(GRID_DB) GRID_OUT=$(GRID_OUT) GRID_OVERRIDES="$(GRID_OVERRIDES)" GRID_ROUTE=$(GRID_ROUTE) \
	  $(PNR) -exit scripts/grid_drop.tcl > $(GRID_OUT).log 2>&1; status=$$?; \
	grep '^grid_drop' $(GRID_OUT).log; exit $$status

.PHONY: grid-drop
