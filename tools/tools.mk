# Laon-WPK tools

BUILD ?= build
DESIGN_JSON ?= design.json
THREADS ?= 8

# Tool commands
SYNTH ?= gatesyn
SIM_FOUR_STATE ?= poppy sim
PNR ?= laypnr
CTS_HOOK ?= tools/cts_hook.tcl
HOLD_HOOK ?= tools/hold_hook.tcl
SETUP_HOOK ?= tools/setup_hook.tcl
EQUIV ?= eqcheck

# RTL sources in compile order, the package first
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
else
RTL_FILES ?= $(wildcard rtl/wpk_pkg.sv) $(filter-out rtl/wpk_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# Synthesis at the slow corner
# Leave CONTEXTS empty for the RTL's own value. A run at another value needs its own SYNTH_DIR.
SYNTH_DIR ?= $(BUILD)/wpk/synth
SYNTH_SDC ?= constraints/wpk_func.sdc
SYNTH_VT ?= RVT LVT
SYNTH_THREADS ?= $(THREADS)
CONTEXTS ?=

synth: $(SYNTH_DIR)/wpk.v

$(SYNTH_DIR)/wpk.v: tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES) $(wildcard $(DESIGN_JSON))
	rm -rf $(SYNTH_DIR)/stages $@
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_VT="$(SYNTH_VT)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_PARAMETERS="$(if $(CONTEXTS),CONTEXTS=$(CONTEXTS))" \
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1; \
	status=$$?; grep -E '^(synth:|ERROR|Note: \[FLOW-04[0-2]\])' $(SYNTH_DIR)/synth.log; exit $$status

# Equivalence of a netlist with the RTL
# The reference leaves out the scan outputs and scan_en is held at 0, so that a scan-inserted netlist
# compares too. eqcheck refuses paths through links and inputs in its own folder, hence the real path and in/.
EQUIVALENCE_DIR ?= $(BUILD)/wpk/equivalence
EQUIVALENCE_NETLIST ?= $(SYNTH_DIR)/wpk.v
EQUIVALENCE_STAGES ?= $(SYNTH_DIR)/stages
EQUIVALENCE_THREADS ?= $(THREADS)
EQUIVALENCE_WALL ?= 3600

equivalence: $(EQUIVALENCE_NETLIST)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(SYNTH) ref --top wpk $(addprefix --lib ,$(shell cat $(SYNTH_DIR)/libraries.txt)) \
	  $(addprefix -G ,$(shell cat $(SYNTH_DIR)/parameters.txt)) -I rtl --ignore-assertions --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/in/ref.v.findings -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES)
	# The layout adds SLVT cells to the Vt flavours that synthesis used, so the netlist reads them all
	{ cat $(SYNTH_DIR)/libraries.txt | tr ' ' '\n'; tr ' ' '\n' < $(SYNTH_DIR)/libraries.txt | grep '_RVT_' | sed 's/_RVT_/_SLVT_/'; } \
	  | grep . | sort -u > $(EQUIVALENCE_DIR)/libraries.txt
	python3 tools/eqcheck_job.py --dir $(EQUIVALENCE_DIR) --netlist $(EQUIVALENCE_NETLIST) --stages $(EQUIVALENCE_STAGES) \
	  --libraries $(EQUIVALENCE_DIR)/libraries.txt --clock clk --clock apb_clk --constant scan_en=0 --remove-port scan_out \
	  --threads $(EQUIVALENCE_THREADS) --wall $(EQUIVALENCE_WALL)
	cd $$(realpath $(EQUIVALENCE_DIR)) && { $(EQUIV) --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h 'Verdict' run.log; exit $$status; }

.PHONY: synth equivalence

# Four-state bench runs: list file, top, seed
SIM_FOUR_STATE_RUN ?= $(SIM_FOUR_STATE) -f $(1) --top $(2) --seed $(3)
