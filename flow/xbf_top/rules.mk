# ============================================================================
# rules.mk : synthesis and layout of the top, floorplan to placement
# ============================================================================
TOP_DIR        = $(BUILD_DIR)/xbf_top
TOP_SDC        = constraints/xbf_top.func.sdc

# The partition enters as its abstract and slow timing view, and the stages
# from the clock tree on read each corner's view.
PART_ABSTRACT ?= $(BUILD_DIR)/xbf_part/xbf_part.lef
PART_VIEW     ?= $(BUILD_DIR)/xbf_part/xbf_part.slow.lib
PART_VIEWS     = $(foreach corner,slow fast typical,$(BUILD_DIR)/xbf_part/xbf_part.$(corner).lib)
TOP_PART_VIEW_DIR = $(BUILD_DIR)/xbf_part

# The SRAM LEFs state no gate area on their inputs, so nets into them would
# pass the antenna check unrepaired. The flow reads copies that do.
SRAM_LEFS      = $(SRAMS:%=$(KIT_DIR)/%.lef)

$(KIT_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef flow/xbf_top/gate_area.awk
	@mkdir -p $(@D)
	awk -v area=0.06 -f flow/xbf_top/gate_area.awk $< > $@

# An input of the partition's abstract that states no gate area gets the
# same, and those that state one keep it.
TOP_PART_LEF   = $(TOP_DIR)/views/xbf_part.lef

$(TOP_PART_LEF): $(PART_ABSTRACT) flow/xbf_top/gate_area.awk
	@mkdir -p $(@D)
	awk -v area=0.06 -f flow/xbf_top/gate_area.awk $< > $@

TOP_MACRO_LEFS = $(SRAM_LEFS) $(TOP_PART_LEF)
TOP_MACRO_LIBS = $(SRAM_LIBS) $(PART_VIEW)
TOP_SRAM_LIBS  = $(SRAM_LIBS)
TOP_VIEWS      = $(TOP_SDC) $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS)
TOP_LATE       = $(TOP_VIEWS) $(PART_VIEWS) flow/xbf_top/open.tcl flow/xbf_top/arrival.tcl
TOP_ROUTE      = flow/xbf_top/route.tcl
export TOP_MACRO_LEFS TOP_MACRO_LIBS TOP_SRAM_LIBS TOP_PART_VIEW_DIR

# ----------------------------------------------------------------------------
# stages
# ----------------------------------------------------------------------------
# Synthesis leaves the partitions as black boxes.
$(TOP_DIR)/synth.v: export SYNTH_BLACKBOXES = xbf_part
$(eval $(call synthesis_stage,xbf_top,$(TOP_SDC),,$(SRAM_LIBS)))

$(eval $(call layout_stage,xbf_top,1_floorplan,$(TOP_DIR)/synth.v,flow/xbf_top/floorplan.tcl,flow/common/scan.tcl $(TOP_VIEWS)))
$(eval $(call layout_stage,xbf_top,2_grid,$(TOP_DIR)/1_floorplan.odb,flow/xbf_top/grid.tcl,$(TOP_VIEWS)))
$(eval $(call layout_stage,xbf_top,3_pins,$(TOP_DIR)/2_grid.odb,flow/xbf_top/pins.tcl,$(TOP_VIEWS)))
$(eval $(call layout_stage,xbf_top,4_place,$(TOP_DIR)/3_pins.odb,flow/xbf_top/place.tcl,flow/common/scan.tcl \
  flow/xbf_top/scan_domains.tcl flow/xbf_top/spares.tcl $(TOP_VIEWS)))
$(eval $(call layout_stage,xbf_top,5_resize,$(TOP_DIR)/4_place.odb,flow/common/resize.tcl,$(TOP_VIEWS)))
$(eval $(call layout_stage,xbf_top,6_detail,$(TOP_DIR)/5_resize.odb,flow/common/detail.tcl,$(TOP_VIEWS)))
$(eval $(call layout_stage,xbf_top,7_clock,$(TOP_DIR)/6_detail.odb,flow/xbf_top/clock.tcl,$(TOP_LATE)))
$(eval $(call layout_stage,xbf_top,8_global,$(TOP_DIR)/7_clock.odb,flow/xbf_top/global.tcl,$(TOP_LATE) $(TOP_ROUTE)))
$(eval $(call layout_stage,xbf_top,9_route,$(TOP_DIR)/8_global.odb,flow/common/route.tcl,$(TOP_VIEWS) $(TOP_ROUTE)))
$(eval $(call layout_stage,xbf_top,10_repair,$(TOP_DIR)/9_route.odb,flow/xbf_top/repair.tcl,$(TOP_LATE) $(TOP_ROUTE)))
$(eval $(call layout_stage,xbf_top,11_holes,$(TOP_DIR)/10_repair.odb,flow/xbf_top/holes.tcl,$(TOP_DIR)/10_repair.holes $(TOP_VIEWS)))
$(eval $(call layout_stage,xbf_top,12_fill,$(TOP_DIR)/11_holes.odb,flow/common/fill.tcl,$(TOP_VIEWS) $(TOP_ROUTE)))
$(eval $(call layout_stage,xbf_top,final,$(TOP_DIR)/12_fill.odb,flow/common/finish.tcl,$(TOP_VIEWS) $(TOP_ROUTE)))
$(TOP_DIR)/11_holes.odb: export HOLES = $(TOP_DIR)/10_repair.holes

# holes in the routed metal that the deck's hole area rules would flag
$(TOP_DIR)/10_repair.holes: $(TOP_DIR)/10_repair.def flow/xbf_top/holes.py $(PLATFORM_DIR)/sky130hd.lyt $(TOP_MACRO_LEFS)
	$(KLAYOUT) -zz -r flow/xbf_top/holes.py -rd def_file=$< -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEFS)" \
	  -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd top=xbf_top -rd out=$@.tmp > $@.log 2>&1 || (tail -20 $@.log; false)
	@grep '^holes:' $@.log
	@mv $@.tmp $@
$(eval $(call stage_checks,xbf_top,6_detail,))

# utilization and a trial route of the placed top
$(TOP_DIR)/6_detail.report: $(TOP_DIR)/6_detail.odb flow/xbf_top/report.tcl
	DESIGN=xbf_top STAGE=6_detail STAGE_INPUT=$< RESULTS=$(TOP_DIR) \
	  $(PNR) flow/xbf_top/report.tcl > $@.log 2>&1 || (tail -30 $@.log; false)
	@grep -E '^placement:|GRT-0096|GRT-9011' $@.log
	@touch $@

# ----------------------------------------------------------------------------
# final database, timing and GDS
# ----------------------------------------------------------------------------
TOP_CORNERS = slow typical fast
TOP_SPEFS   = $(TOP_CORNERS:%=$(TOP_DIR)/final.%.spef)
$(TOP_SPEFS): $(TOP_DIR)/final.odb

# placement, supplies, antennas and routing rules of the final database
$(TOP_DIR)/final.checked: $(TOP_DIR)/final.odb flow/common/final_checks.tcl flow/xbf_top/setup.tcl
	CHECK_SETUP=flow/xbf_top/setup.tcl CHECK_DEF=$(TOP_DIR)/final.def CHECK_RESULTS=$(TOP_DIR) \
	  $(FINAL_CHECK) > $(TOP_DIR)/final.checks.log 2>&1 || (grep -E '^FAIL|Error' $(TOP_DIR)/final.checks.log; false)
	@grep -E '^(PASS|final checks)' $(TOP_DIR)/final.checks.log
	@touch $@

# one corner's timing on its extracted parasitics, with that corner's
# partition view
$(TOP_DIR)/final.timing.%.rpt: $(TOP_DIR)/final.odb $(TOP_DIR)/final.%.spef flow/common/final_timing.tcl $(FLOW_BASE) flow/xbf_top/setup.tcl $(TOP_ROUTE)
	DESIGN=xbf_top STAGE=final_timing STAGE_INPUT=$< RESULTS=$(TOP_DIR) CORNERS=$* \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(PART_DIR)/xbf_part.$*.lib" \
	  $(PNR) flow/common/final_timing.tcl > $(TOP_DIR)/final.timing.$*.log 2>&1 || (tail -30 $(TOP_DIR)/final.timing.$*.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(TOP_DIR)/final.timing.$*.log
	@grep '^timing:' $(TOP_DIR)/final.timing.$*.log

# worst paths of each mode, with each corner's partition view
$(foreach mode,$(PATH_MODES),$(foreach corner,slow fast,$(eval $(call worst_paths,xbf_top,$(corner),$(mode),\
  TOP_MACRO_LIBS="$(SRAM_LIBS) $(PART_DIR)/xbf_part.$(corner).lib")))) 

top-paths: $(foreach mode,$(PATH_MODES),$(TOP_DIR)/paths.slow.$(mode).txt $(TOP_DIR)/paths.fast.$(mode).txt)

.PHONY: top-paths

# GDS from the final DEF with the kit's cells, the SRAMs and the partition.
# The kit's GDS files are read where they lie.
TOP_CELL_GDS   = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds) $(PART_DIR)/final.gds
TOP_GDS_INPUTS = $(TOP_DIR)/final.def flow/xbf_top/gds.py $(PLATFORM_DIR)/sky130hd.lyt $(TOP_CELL_GDS) $(TOP_MACRO_LEFS)

$(TOP_DIR)/final.gds.sum: $(TOP_GDS_INPUTS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.gds.sum
	$(KLAYOUT) -zz -r flow/xbf_top/gds.py -rd def_file=$(TOP_DIR)/final.def \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEFS)" -rd cell_gds="$(TOP_CELL_GDS)" \
	  -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd top=xbf_top -rd blocks=xbf_part \
	  -rd out=$@ > $(TOP_DIR)/final.gds.log 2>&1 || (tail -20 $(TOP_DIR)/final.gds.log; false)
	@grep '^gds:' $(TOP_DIR)/final.gds.log

# ----------------------------------------------------------------------------
# pictures
# ----------------------------------------------------------------------------
OPENROAD ?= openroad

$(TOP_DIR)/%.png: $(TOP_DIR)/%.def flow/xbf_top/picture.tcl
	DESIGN=xbf_top STAGE=$* RESULTS=$(TOP_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/xbf_top/picture.tcl > $(TOP_DIR)/$*.picture.log 2>&1

TOP_PICTURES = $(foreach stage,1_floorplan 2_grid 6_detail 8_global,$(TOP_DIR)/$(stage).png)

$(TOP_DIR)/6_detail.png: export PICTURE_CONGESTION = 1
$(TOP_DIR)/8_global.png: export PICTURE_CONGESTION = 1

# the committed picture of the final layout, generated by picture.py
doc/pictures/xbf_top.png: $(TOP_DIR)/final.gds flow/xbf_top/picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/xbf_top/picture.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/sky130hd.lyp \
	  -rd out=$@ > $(TOP_DIR)/picture.log 2>&1 || (tail -20 $(TOP_DIR)/picture.log; false)

.PHONY: top-synth top-floorplan top-grid top-pins top-place top-resize top-detail top-checks top-report top-pictures clean-top
.PHONY: top-clock top-global top-route top-repair top-holes top-fill top-final top-final-check top-timing top-gds top-picture top-signoff
top-synth:       $(TOP_DIR)/synth.v
top-floorplan:   $(TOP_DIR)/1_floorplan.odb
top-grid:        $(TOP_DIR)/2_grid.odb
top-pins:        $(TOP_DIR)/3_pins.odb
top-place:       $(TOP_DIR)/4_place.odb
top-resize:      $(TOP_DIR)/5_resize.odb
top-detail:      $(TOP_DIR)/6_detail.odb
top-checks:      $(TOP_DIR)/6_detail.checked
top-report:      $(TOP_DIR)/6_detail.report
top-pictures:    $(TOP_PICTURES)
top-clock:       $(TOP_DIR)/7_clock.odb
top-global:      $(TOP_DIR)/8_global.odb
top-route:       $(TOP_DIR)/9_route.odb
top-repair:     $(TOP_DIR)/10_repair.odb
top-holes:       $(TOP_DIR)/11_holes.odb
top-fill:        $(TOP_DIR)/12_fill.odb
top-final:       $(TOP_DIR)/final.odb
top-final-check: $(TOP_DIR)/final.checked
top-timing:      $(TOP_CORNERS:%=$(TOP_DIR)/final.timing.%.rpt)
top-gds:         $(TOP_DIR)/final.gds
top-picture:     doc/pictures/xbf_top.png

# everything that the top's sign-off reads
# supply feed points of the sign-off configuration, from the final DEF
signoff/xbf_top.power.toml: $(TOP_DIR)/final.def scripts/power_sources.py
	python3 scripts/power_sources.py --def $< --out $@

top-signoff: top-final-check top-timing top-gds signoff/xbf_top.power.toml

clean-top:
	rm -rf $(TOP_DIR)
-include flow/xbf_top/eco.mk

include flow/xbf_top/scan_report.mk
