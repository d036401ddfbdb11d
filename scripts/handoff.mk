# Hand-off to chip integration

HANDOFF_LAYOUT ?= $(LAYOUT)
HANDOFF_DIR ?= $(BUILD)/wpk/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_TIMED_PORTS ?= rdret_valid wave_valid alloc_valid quad0_valid rdreq_valid setup_valid
VIEWS := build/wpk/views
PYTHON_EXE ?= python3
RUN ?=
# The commit at which the layout run was built, if not the checked-out one
COMMIT ?=

HANDOFF_NAMES := wpk.gds wpk.lef $(HANDOFF_CORNERS:%=wpk_%.lib) $(HANDOFF_CORNERS:%=wpk_%.spef) wpk.v \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=wpk_$(mode)_%.sdc)) wpk_scan_chains.txt bus_plan.rst
HANDOFF_FILES := $(HANDOFF_NAMES:%=$(HANDOFF_DIR)/%)

.PHONY: handoff handoff-run handoff-views handoff-checks handoff-check-tracks handoff-check-pins \
  handoff-check-liberty $(HANDOFF_CORNERS:%=handoff-check-liberty-%) views

# Views, then the checks, then the manifest of what passed
handoff: handoff-run handoff-views handoff-checks $(HANDOFF_DIR)/manifest.csv

handoff-run:
	@test -n '$(RUN)' || { echo "handoff: FAILED, name the layout run with RUN=, for example RUN=route-06"; exit 1; }
	@test -f $(HANDOFF_LAYOUT)/6_final.odb || { echo "handoff: FAILED, no final database in $(HANDOFF_LAYOUT)"; exit 1; }
	@echo "handoff: run $(RUN) from $(HANDOFF_LAYOUT) into $(HANDOFF_DIR)"

handoff-views: $(HANDOFF_FILES)

# The views alone, in the folder that the flow's own view scripts use
views:
	$(MAKE) --no-print-directory handoff-views handoff-check-tracks HANDOFF_DIR=$(VIEWS)

$(HANDOFF_DIR) $(HANDOFF_WORK):
	mkdir -p $@

# Run a view script of the flow on the hand-off's layout (arguments: script, log name)
handoff_view = HANDOFF_SCRIPT=$(1) HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR) \
  HANDOFF_THREADS=$(HANDOFF_THREADS) $(PNR) -exit scripts/handoff_view.tcl > $(HANDOFF_WORK)/$(2).log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/$(2).log; exit 1; }

# Take the database, netlist and chains as they are. No rule of the flow makes them, so a hand-off
# never runs the layout again under a signed-off run.
$(HANDOFF_DIR)/wpk.gds: $(HANDOFF_LAYOUT)/6_final.odb | $(HANDOFF_DIR)
	@echo "handoff: GDS"
	cp $(HANDOFF_LAYOUT)/6_final.gds $@

$(HANDOFF_DIR)/wpk.v: $(HANDOFF_LAYOUT)/6_final.v | $(HANDOFF_DIR)
	@echo "handoff: netlist"
	cp $< $@

$(HANDOFF_DIR)/wpk_scan_chains.txt: $(HANDOFF_LAYOUT)/scan_chains.txt | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/bus_plan.rst: doc/bus_plan.rst | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/wpk.lef: flow/abstract.tcl flow/setup.tcl flow/settings.tcl scripts/handoff_view.tcl \
    $(HANDOFF_LAYOUT)/6_final.odb | $(HANDOFF_WORK)
	@echo "handoff: LEF abstract"
	@$(call handoff_view,flow/abstract.tcl,abstract)
	@grep '^abstract:' $(HANDOFF_WORK)/abstract.log

# Leave the driving cells out, since the model would count the clock port's into every arc
$(HANDOFF_WORK)/model.sdc: constraints/wpk_func.sdc | $(HANDOFF_WORK)
	grep -v '^ *set_driving_cell' $< > $@

# One session a corner, since with both loaded the fast model takes the slow clock-to-output
$(HANDOFF_DIR)/wpk_%.lib $(HANDOFF_DIR)/wpk_%.spef: flow/timing_model.tcl flow/settings.tcl scripts/handoff_view.tcl \
    $(HANDOFF_LAYOUT)/6_final.odb $(HANDOFF_WORK)/model.sdc | $(HANDOFF_WORK)
	@echo "handoff: Liberty and SPEF, $* corner"
	@WPK_VIEW_CORNER=$* WPK_VIEW_SDC=$(HANDOFF_WORK)/model.sdc $(call handoff_view,flow/timing_model.tcl,timing_model_$*)
	@grep '^timing model:' $(HANDOFF_WORK)/timing_model_$*.log

# Constraints of one mode at one corner, as the timer holds them (arguments: mode SDC, corner).
# The committed SDCs take their port budgets from sign-off's helper, which the integrator does not
# have. Written back by the timer, each budget names the register that the helper chose at this
# corner as its reference pin, so the file needs nothing outside the hand-off. A file that still
# sources a file or calls the helper fails here.
define handoff_sdc
@echo "handoff: $(notdir $@)"
@HANDOFF_CORNER=$(2) HANDOFF_MODE_SDC=$(1) HANDOFF_SPEF=$(HANDOFF_DIR)/wpk_$(2).spef HANDOFF_SDC=$@ \
  HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_THREADS=$(HANDOFF_THREADS) \
  $(PNR) -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(basename $(notdir $@)).log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/$(basename $(notdir $@)).log; rm -f $@; exit 1; }
@if grep -v '^#' $@ | grep -nE '^[[:space:]]*(source|include)[[:space:]]|at_mean_arrival|mean_clock_arrival'; then \
  echo "handoff: FAILED, $@ still reads a file or helper outside the hand-off"; rm -f $@; exit 1; fi
endef

$(HANDOFF_DIR)/wpk_func_%.sdc: constraints/wpk_func.sdc scripts/handoff_sdc.tcl $(HANDOFF_DIR)/wpk_%.spef | $(HANDOFF_WORK)
	$(call handoff_sdc,$<,$*)

$(HANDOFF_DIR)/wpk_shift_%.sdc: constraints/wpk_shift.sdc scripts/handoff_sdc.tcl $(HANDOFF_DIR)/wpk_%.spef | $(HANDOFF_WORK)
	$(call handoff_sdc,$<,$*)

# Own checks of the views
handoff-checks: handoff-check-tracks handoff-check-pins handoff-check-liberty

handoff-check-tracks: $(HANDOFF_DIR)/wpk.lef $(HANDOFF_DIR)/wpk.gds
	$(PYTHON_EXE) scripts/check_reserved_tracks.py $^

handoff-check-pins: $(HANDOFF_DIR)/wpk.lef $(HANDOFF_DIR)/wpk.v
	python3 scripts/check_lef_pins.py --lef $(HANDOFF_DIR)/wpk.lef --netlist $(HANDOFF_DIR)/wpk.v

handoff-check-liberty: $(HANDOFF_CORNERS:%=handoff-check-liberty-%)

# Time the flat block on the hand-off's own netlist, wires and constraints, without the driving
# cells as the model was made, then hold the model's arcs to it
$(HANDOFF_CORNERS:%=handoff-check-liberty-%): handoff-check-liberty-%: $(HANDOFF_DIR)/wpk_%.lib \
    $(HANDOFF_DIR)/wpk_%.spef $(HANDOFF_DIR)/wpk.v $(HANDOFF_DIR)/wpk_func_%.sdc scripts/port_timing.tcl \
    scripts/check_liberty.py | $(HANDOFF_WORK)
	grep -v '^ *set_driving_cell' $(HANDOFF_DIR)/wpk_func_$*.sdc > $(HANDOFF_WORK)/port_timing_$*.sdc
	@PORT_TIMING_CORNER=$* PORT_TIMING_NETLIST=$(HANDOFF_DIR)/wpk.v PORT_TIMING_SPEF=$(HANDOFF_DIR)/wpk_$*.spef \
	  PORT_TIMING_SDC=$(HANDOFF_WORK)/port_timing_$*.sdc PORT_TIMING_OUT=$(HANDOFF_WORK)/port_timing_$*.tsv \
	  PORT_TIMING_PORTS='$(HANDOFF_TIMED_PORTS)' sta -no_splash -exit scripts/port_timing.tcl \
	  > $(HANDOFF_WORK)/port_timing_$*.log 2>&1; status=$$?; grep '^port timing' $(HANDOFF_WORK)/port_timing_$*.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^port timing: wrote' $(HANDOFF_WORK)/port_timing_$*.log; then \
	    echo "port timing: FAILED, see $(HANDOFF_WORK)/port_timing_$*.log"; exit 1; fi
	python3 scripts/check_liberty.py --liberty $(HANDOFF_DIR)/wpk_$*.lib --timing $(HANDOFF_WORK)/port_timing_$*.tsv \
	  --sdc $(HANDOFF_WORK)/port_timing_$*.sdc --ports '$(HANDOFF_TIMED_PORTS)'

# Sizes, checksums, run and commit of every view, written once the checks have passed
$(HANDOFF_DIR)/manifest.csv: handoff-run handoff-views handoff-checks scripts/manifest.py
	python3 scripts/manifest.py --run '$(RUN)' $(if $(COMMIT),--commit '$(COMMIT)') \
	  --layout-def $(HANDOFF_LAYOUT)/6_final.def --out $@ $(HANDOFF_FILES)
