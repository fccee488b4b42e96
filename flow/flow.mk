FLOW_OUT    ?= build/flow
export FLOW_OUT
ORFS_OUT    := $(FLOW_OUT)/orfs
ORFS_RESULT := $(ORFS_OUT)/results/asap7/mdm/base
NUM_CORES   ?= 8
OPENROAD    := openroad -no_init -exit -threads $(NUM_CORES)

# the platform's list is replaced here because it is set after the design's own; DFFHQx4 and DFFLQx4 have no scan twin
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
ORFS_MAKE   := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
               WORK_HOME=$(CURDIR)/$(ORFS_OUT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# a stage reruns when the content of its inputs changes, not their dates, so each stamp is rewritten only when its sums change
define content_stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

MDM_RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export MDM_RTL

.PHONY: synth floorplan pdn ir-floorplan place check-floorplan

synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
pdn: $(FLOW_OUT)/3_pdn.odb
place: $(FLOW_OUT)/4_place.odb

$(FLOW_OUT)/stamps/synth: $(MDM_RTL) constraints/func.sdc flow/config.mk FORCE
	$(content_stamp)

$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/stamps/synth
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	rm -f $(ORFS_RESULT)/1_*
	$(ORFS_MAKE) do-yosys-canonicalize
	$(ORFS_MAKE) do-yosys
	cp $(ORFS_RESULT)/1_2_yosys.v $@
	DESIGN_FILE=$@ $(OPENROAD) scripts/count_cells.tcl > $(FLOW_OUT)/reports/cells_synth.txt 2>&1 || (cat $(FLOW_OUT)/reports/cells_synth.txt; false)
	cat $(FLOW_OUT)/reports/cells_synth.txt

$(FLOW_OUT)/stamps/floorplan: $(FLOW_OUT)/1_synth.v flow/setup.tcl flow/floorplan.tcl FORCE
	$(content_stamp)

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/stamps/floorplan
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_OUT)/logs/2_floorplan.log 2>&1 || (tail -30 $(FLOW_OUT)/logs/2_floorplan.log; false)

$(FLOW_OUT)/stamps/pdn: $(FLOW_OUT)/2_floorplan.odb flow/pdn.tcl FORCE
	$(content_stamp)

$(FLOW_OUT)/3_pdn.odb: $(FLOW_OUT)/stamps/pdn
	$(OPENROAD) flow/pdn.tcl > $(FLOW_OUT)/logs/3_pdn.log 2>&1 || (tail -30 $(FLOW_OUT)/logs/3_pdn.log; false)

# drop on the floorplan grid with macro power alone, run before the outline is frozen
ir-floorplan: $(FLOW_OUT)/3_pdn.odb flow/ir_floorplan.tcl
	$(OPENROAD) flow/ir_floorplan.tcl > $(FLOW_OUT)/logs/3_ir_floorplan.log 2>&1 || (tail -30 $(FLOW_OUT)/logs/3_ir_floorplan.log; false)
	grep "early drop" $(FLOW_OUT)/logs/3_ir_floorplan.log

$(FLOW_OUT)/stamps/place: $(FLOW_OUT)/3_pdn.odb flow/place.tcl flow/scan_swap.tcl flow/report_timing.tcl $(wildcard constraints/*.sdc constraints/func/*.sdc constraints/shift/*.sdc) FORCE
	$(content_stamp)

$(FLOW_OUT)/4_place.odb: $(FLOW_OUT)/stamps/place
	$(OPENROAD) flow/place.tcl > $(FLOW_OUT)/logs/4_place.log 2>&1 || (tail -30 $(FLOW_OUT)/logs/4_place.log; false)
	@! grep -E '^\[WARNING STA-03[0-9]+\] .* not found' $(FLOW_OUT)/logs/4_place.log || (echo 'a constraint matches nothing'; false)
	DESIGN_FILE=$@ $(OPENROAD) scripts/count_cells.tcl > $(FLOW_OUT)/reports/cells_place.txt 2>&1 || (cat $(FLOW_OUT)/reports/cells_place.txt; false)
	cat $(FLOW_OUT)/reports/cells_place.txt

check-floorplan: $(FLOW_OUT)/4_place.odb
	DESIGN_FILE=$(FLOW_OUT)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# scan chains stitched by location on the placed database, and their shift simulation
.PHONY: scan check-scan

scan: $(FLOW_OUT)/4_scan.odb

$(FLOW_OUT)/stamps/scan: $(FLOW_OUT)/4_place.odb flow/scan_stitch.tcl FORCE
	$(content_stamp)

$(FLOW_OUT)/4_scan.odb: $(FLOW_OUT)/stamps/scan
	$(OPENROAD) flow/scan_stitch.tcl > $(FLOW_OUT)/logs/4_scan.log 2>&1 || (tail -30 $(FLOW_OUT)/logs/4_scan.log; false)
	grep '^scan chain' $(FLOW_OUT)/logs/4_scan.log

check-scan: $(FLOW_OUT)/4_scan.odb scripts/scan_flush.tcl scripts/scan_flush.sv
	SCAN_WORK=build/scan/flush $(OPENROAD) scripts/scan_flush.tcl

# clock trees, routing and the final layout
# the trees read the stitched database once the scan stage exists
CTS_INPUT   := $(if $(wildcard flow/scan_stitch.tcl),$(FLOW_OUT)/4_scan.odb,$(FLOW_OUT)/4_place.odb)
export CTS_INPUT
STAGE_SDC   := $(wildcard constraints/*.sdc constraints/func/*.sdc constraints/shift/*.sdc)
ASAP7_DIR   := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach name,fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64,$(ASAP7_DIR)/lef/$(name).lef)
CELL_GDS    := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts grt route final gds FORCE

cts: $(FLOW_OUT)/5_cts.odb
grt: $(FLOW_OUT)/5_grt.odb
route: $(FLOW_OUT)/6_route.odb
final: $(FLOW_OUT)/6_final.odb
gds: $(FLOW_OUT)/6_final.gds


$(FLOW_OUT)/stamps/cts: $(CTS_INPUT) flow/setup.tcl flow/cts.tcl flow/clock_trunks.tcl flow/core_tree.tcl flow/cts_shift.tcl flow/report_stage.tcl $(STAGE_SDC) FORCE
	$(content_stamp)

# functional repair first, then hold on the scan links in shift mode
$(FLOW_OUT)/5_cts.odb: $(FLOW_OUT)/stamps/cts
	$(OPENROAD) flow/cts.tcl > $(FLOW_OUT)/logs/5_cts.log 2>&1 || (tail -30 $(FLOW_OUT)/logs/5_cts.log; false)
	@grep -A12 '^clock ' $(FLOW_OUT)/reports/cts_timing.txt
	$(OPENROAD) flow/cts_shift.tcl > $(FLOW_OUT)/logs/5_cts_shift.log 2>&1 || (tail -30 $(FLOW_OUT)/logs/5_cts_shift.log; false)
	@grep -A4 '^clock ' $(FLOW_OUT)/reports/cts_shift_timing.txt

# global route and repair, which stops the flow unless the route has no overflow and timing is nearly met
$(FLOW_OUT)/stamps/grt: $(FLOW_OUT)/5_cts.odb flow/setup.tcl flow/grt.tcl flow/grt_recover.tcl flow/tap_balance.tcl flow/clock_trunks.tcl flow/report_stage.tcl $(STAGE_SDC) FORCE
	$(content_stamp)

$(FLOW_OUT)/5_grt.odb: $(FLOW_OUT)/stamps/grt
	$(OPENROAD) flow/grt.tcl > $(FLOW_OUT)/logs/5_grt.log 2>&1 \
	  || (tail -30 $(FLOW_OUT)/logs/5_grt.log; mv -f $@ $(FLOW_OUT)/5_grt_rejected.odb 2>/dev/null; false)
	@grep -E '^global route' $(FLOW_OUT)/logs/5_grt.log

$(FLOW_OUT)/stamps/route: $(FLOW_OUT)/5_grt.odb flow/setup.tcl flow/route.tcl flow/macro_pin_keepout.tcl FORCE
	$(content_stamp)

$(FLOW_OUT)/6_route.odb: $(FLOW_OUT)/stamps/route
	$(OPENROAD) flow/route.tcl > $(FLOW_OUT)/logs/6_route.log 2>&1 || (tail -30 $(FLOW_OUT)/logs/6_route.log; false)
	@grep -E '^detailed route' $(FLOW_OUT)/logs/6_route.log

# repair of the extracted timing on the routed database, in both modes, then a detailed route from the guides
.PHONY: eco swap lanes macro-clocks
eco: $(FLOW_OUT)/6_eco.odb
swap: $(FLOW_OUT)/6_swap.odb
lanes: $(FLOW_OUT)/6_lanes.odb
macro-clocks: $(FLOW_OUT)/6_macro_clocks.odb

$(FLOW_OUT)/stamps/eco: $(FLOW_OUT)/6_route.odb flow/setup.tcl flow/extract.tcl flow/cut_resistance.tcl flow/setup_shift.tcl flow/eco_shift.tcl flow/eco.tcl flow/off_macros.tcl flow/report_stage.tcl $(STAGE_SDC) FORCE
	$(content_stamp)

# extraction first, then hold on the scan links in shift mode, then the functional repair and the incremental global
# route of the changes of both sessions
$(FLOW_OUT)/6_2_eco.odb: $(FLOW_OUT)/stamps/eco
	LAYOUT_DB=$(FLOW_OUT)/6_route.odb LAYOUT_SPEF=$(FLOW_OUT)/6_route.spef $(OPENROAD) flow/extract.tcl > $(FLOW_OUT)/logs/6_eco_extract.log 2>&1 || (tail -30 $(FLOW_OUT)/logs/6_eco_extract.log; false)
	$(OPENROAD) flow/eco_shift.tcl > $(FLOW_OUT)/logs/6_eco_shift.log 2>&1 || (tail -30 $(FLOW_OUT)/logs/6_eco_shift.log; false)
	@grep -E '^eco' $(FLOW_OUT)/logs/6_eco_shift.log
	$(OPENROAD) flow/eco.tcl > $(FLOW_OUT)/logs/6_eco.log 2>&1 || (tail -30 $(FLOW_OUT)/logs/6_eco.log; false)
	@grep -E '^eco' $(FLOW_OUT)/logs/6_eco.log

# detailed route of the repaired database from its guides, then slew and hold in both modes on its extraction, with
# a second route where that changed the netlist
$(FLOW_OUT)/stamps/eco_route: $(FLOW_OUT)/6_2_eco.odb flow/setup.tcl flow/eco_route.tcl flow/macro_pin_keepout.tcl flow/setup_shift.tcl flow/eco_hold_shift.tcl flow/eco_slew.tcl flow/pin_names.tcl flow/cut_resistance.tcl flow/report_stage.tcl $(STAGE_SDC) FORCE
	$(content_stamp)

$(FLOW_OUT)/6_eco.odb: $(FLOW_OUT)/stamps/eco_route
	$(OPENROAD) flow/eco_route.tcl > $(FLOW_OUT)/logs/6_eco_route.log 2>&1 || (tail -30 $(FLOW_OUT)/logs/6_eco_route.log; false)
	@grep -E '^eco' $(FLOW_OUT)/logs/6_eco_route.log
	$(OPENROAD) flow/eco_hold_shift.tcl > $(FLOW_OUT)/logs/6_eco_hold_shift.log 2>&1 || (tail -30 $(FLOW_OUT)/logs/6_eco_hold_shift.log; false)
	@grep -E '^eco' $(FLOW_OUT)/logs/6_eco_hold_shift.log
	SLEW_PASS=1 $(OPENROAD) flow/eco_slew.tcl > $(FLOW_OUT)/logs/6_eco_slew.log 2>&1 || (tail -30 $(FLOW_OUT)/logs/6_eco_slew.log; false)
	@grep -E '^eco' $(FLOW_OUT)/logs/6_eco_slew.log
	SLEW_PASS=2 $(OPENROAD) flow/eco_slew.tcl > $(FLOW_OUT)/logs/6_eco_slew_2.log 2>&1 || (tail -30 $(FLOW_OUT)/logs/6_eco_slew_2.log; false)
	@grep -E '^eco' $(FLOW_OUT)/logs/6_eco_slew_2.log

# threshold swaps for the last misses, which keep every wire
$(FLOW_OUT)/stamps/swap: $(FLOW_OUT)/6_eco.odb flow/setup.tcl flow/eco_swap.tcl $(STAGE_SDC) FORCE
	$(content_stamp)

$(FLOW_OUT)/6_swap.odb: $(FLOW_OUT)/stamps/swap
	$(OPENROAD) flow/eco_swap.tcl > $(FLOW_OUT)/logs/6_swap.log 2>&1 || (tail -30 $(FLOW_OUT)/logs/6_swap.log; false)
	@grep -E '^eco swap' $(FLOW_OUT)/logs/6_swap.log

# tx lane cells centred in the tx_fclk window by threshold swaps, read one corner to a session as sign-off reads them
$(FLOW_OUT)/stamps/lanes: $(FLOW_OUT)/6_swap.odb flow/setup.tcl flow/eco_lanes.tcl flow/eco_lanes.sh $(STAGE_SDC) FORCE
	$(content_stamp)

$(FLOW_OUT)/6_lanes.odb: $(FLOW_OUT)/stamps/lanes
	@mkdir -p $(FLOW_OUT)/reports
	flow/eco_lanes.sh $(NUM_CORES) > $(FLOW_OUT)/logs/6_lanes.log 2>&1 || (tail -30 $(FLOW_OUT)/logs/6_lanes.log; false)
	@grep -E '^eco lanes' $(FLOW_OUT)/logs/6_lanes.log

# the earliest macro clock pins moved towards the registers by threshold swaps of their own leaf buffers
$(FLOW_OUT)/stamps/macro_clocks: $(FLOW_OUT)/6_lanes.odb flow/setup.tcl flow/eco_macro_clocks.tcl flow/eco_macro_clocks.sh $(STAGE_SDC) FORCE
	$(content_stamp)

$(FLOW_OUT)/6_macro_clocks.odb: $(FLOW_OUT)/stamps/macro_clocks
	@mkdir -p $(FLOW_OUT)/reports
	flow/eco_macro_clocks.sh $(NUM_CORES) > $(FLOW_OUT)/logs/6_macro_clocks.log 2>&1 || (tail -30 $(FLOW_OUT)/logs/6_macro_clocks.log; false)
	@grep -E '^eco macro clocks' $(FLOW_OUT)/logs/6_macro_clocks.log

$(FLOW_OUT)/stamps/final: $(FLOW_OUT)/6_macro_clocks.odb flow/setup.tcl flow/final.tcl flow/cut_resistance.tcl flow/report_stage.tcl $(STAGE_SDC) FORCE
	$(content_stamp)

$(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.def $(FLOW_OUT)/6_final.v &: $(FLOW_OUT)/stamps/final
	$(OPENROAD) flow/final.tcl > $(FLOW_OUT)/logs/6_final.log 2>&1 || (tail -30 $(FLOW_OUT)/logs/6_final.log; false)

# the technology file names its LEFs relative to the DEF's folder, or the stream loses its vias with only a warning
$(FLOW_OUT)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt flow/flow.mk
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(FLOW_OUT) --lef-files $(LAYOUT_LEFS)

# streamed with the platform's layer map, standard cells kept as instances of the kit's layouts, macros as abstracts
$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final.def $(FLOW_OUT)/klayout.lyt
	cd $(FLOW_OUT) && GDS_ALLOW_EMPTY='fake.*' KLAYOUT_CMD=klayout $(FLOW_HOME)/scripts/klayout.sh -zz -rd design_name=mdm \
	  -rd in_def=6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=6_final.gds \
	  -rd tech_file=klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > logs/6_gds.log 2>&1 || (tail -30 logs/6_gds.log; false)
	@! grep -E '^\[ERROR\]|WARNING.*(not found|could not)' $(FLOW_OUT)/logs/6_gds.log

# layout pictures: cell outlines with M1 and M4 once placed, M2 to M5 once routed
.PHONY: images
images: $(FLOW_OUT)/reports/placed.png $(FLOW_OUT)/reports/routed.png

$(FLOW_OUT)/5_cts.def: $(FLOW_OUT)/5_cts.odb flow/write_def.tcl
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(OPENROAD) flow/write_def.tcl > $(FLOW_OUT)/logs/5_cts_def.log 2>&1 || (tail -30 $(FLOW_OUT)/logs/5_cts_def.log; false)

$(FLOW_OUT)/reports/placed.png: $(FLOW_OUT)/5_cts.def $(FLOW_OUT)/klayout.lyt flow/layout_image.py
	cd $(FLOW_OUT) && klayout -zz -rd tech_file=klayout.lyt -rd in_file=5_cts.def -rd layers="235/0 19/0 40/0" \
	  -rd out_file=reports/placed.png -rd width=960 -rd height=620 -r $(CURDIR)/flow/layout_image.py > logs/placed_png.log 2>&1

$(FLOW_OUT)/reports/routed.png: $(FLOW_OUT)/6_final.def $(FLOW_OUT)/klayout.lyt flow/layout_image.py
	cd $(FLOW_OUT) && klayout -zz -rd tech_file=klayout.lyt -rd in_file=6_final.def -rd layers="235/0 20/0 30/0 40/0 50/0" \
	  -rd out_file=reports/routed.png -rd width=960 -rd height=620 -r $(CURDIR)/flow/layout_image.py > logs/routed_png.log 2>&1
