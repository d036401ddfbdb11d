# Layout flow

LAYOUT := build/wpk/layout
LAYOUT_SETUP := flow/settings.tcl flow/setup.tcl
NETLIST := build/wpk/synth/wpk.v
FUNC_SDC := constraints/wpk_func.sdc

.PHONY: floorplan place check-floorplan

floorplan: $(LAYOUT)/2_pdn.odb
place: $(LAYOUT)/3_place.odb doc/images/wpk_placed.png

$(LAYOUT)/1_floorplan.odb: flow/floorplan.tcl flow/scan.tcl $(LAYOUT_SETUP) $(NETLIST) $(FUNC_SDC)
	@mkdir -p $(LAYOUT)
	$(PNR) -exit flow/floorplan.tcl > $(LAYOUT)/1_floorplan.log 2>&1 || (tail -20 $(LAYOUT)/1_floorplan.log; exit 1)

$(LAYOUT)/2_pdn.odb: flow/pdn.tcl $(LAYOUT)/1_floorplan.odb
	$(PNR) -exit flow/pdn.tcl > $(LAYOUT)/2_pdn.log 2>&1 || (tail -20 $(LAYOUT)/2_pdn.log; exit 1)

$(LAYOUT)/3_place.odb: flow/place.tcl flow/scan.tcl $(LAYOUT)/2_pdn.odb
	$(PNR) -exit flow/place.tcl > $(LAYOUT)/3_place.log 2>&1 || (tail -20 $(LAYOUT)/3_place.log; exit 1)

# Draw large enough for the cells to show, then shrink
doc/images/wpk_placed.png: $(LAYOUT)/3_place.odb flow/image.tcl
	@mkdir -p doc/images
	IMAGE_DEF=$(LAYOUT)/3_place.def IMAGE_FILE=$(LAYOUT)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/image.tcl > $(LAYOUT)/image.log 2>&1
	magick $(LAYOUT)/3_place.png -resize 1400x -colors 32 $@

# Hold the placed design to the floorplan and scan targets
check-floorplan:
	openroad -exit scripts/check_floorplan.tcl > $(LAYOUT)/check_floorplan.log 2>&1; status=$$?; \
	grep -E '^check|passed|Error' $(LAYOUT)/check_floorplan.log; exit $$status
