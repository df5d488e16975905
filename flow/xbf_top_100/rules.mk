# ============================================================================
# rules.mk : top of the 100 MHz speed grade, synthesis to GDS
# ============================================================================
T100_DIR        = $(BUILD_DIR)/xbf_top_100
T100_SETTINGS   = flow/xbf_top_100/settings.tcl
T100_SDC        = constraints/xbf_top_100.func.sdc
T100_PART_DIR  ?= $(P100_DIR)
T100_PART_LEF   = $(T100_DIR)/views/xbf_part.lef
T100_PART_VIEWS = $(PART_CORNERS:%=$(T100_PART_DIR)/xbf_part.%.lib)
T100_LEFS       = $(SRAM_LEFS) $(T100_PART_LEF)
T100_VIEWS      = $(T100_SDC) $(T100_LEFS) $(SRAM_LIBS) $(T100_PART_DIR)/xbf_part.slow.lib
T100_LATE       = $(T100_VIEWS) $(T100_PART_VIEWS) flow/xbf_top/open.tcl flow/xbf_top/arrival.tcl
T100_ROUTE      = flow/xbf_top_100/route.tcl
T100_BASE       = $(FLOW_BASE) flow/xbf_top/setup.tcl $(REV_SETTINGS) $(T100_SETTINGS) flow/xbf_top_100/flow.sdc $(T100_ROUTE)
T100_ENV        = FLOW_SETTINGS=$(T100_SETTINGS) FLOW_ROUTE_SETTINGS=$(T100_ROUTE) TOP_MACRO_LEFS="$(T100_LEFS)" TOP_PART_VIEW_DIR=$(T100_PART_DIR) \
  TOP_SRAM_LIBS="$(SRAM_LIBS)"

# patched sources, made by speed/speed.mk
T100_SOURCE_DIR = $(SPEED_SRC)
T100_SYNTH_RTL  = $(T100_SOURCE_DIR)/rtl

# The partition's abstract gets the same gate area on its inputs as in
# the 1.1 top.
$(T100_PART_LEF): $(T100_PART_DIR)/xbf_part.lef flow/xbf_top/gate_area.awk
	@mkdir -p $(@D)
	awk -v area=0.06 -f flow/xbf_top/gate_area.awk $< > $@

# ----------------------------------------------------------------------------
# synthesis
# ----------------------------------------------------------------------------
$(T100_DIR)/synth.sum: $(T100_SOURCE_DIR)/applied $(T100_SDC) $(SRAM_LIBS) \
  tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D)
	@STAMP_TEXT="$(T100_SYNTH_RTL) $$(cat $(T100_SYNTH_RTL)/*.sv | sha256sum)" $(STAMP) $@ $(filter-out FORCE,$^)

$(T100_DIR)/synth.v: $(T100_DIR)/synth.sum
	@mkdir -p $(@D)
	SYNTH_TOP=xbf_top SYNTH_RTL=$(T100_SYNTH_RTL)/xbf_top.sv SYNTH_LIBRARY=$(T100_SYNTH_RTL) SYNTH_SDC=$(T100_SDC) SYNTH_KEEP= \
	  SYNTH_BLACKBOXES=xbf_part SYNTH_LIBS="$(LIB_SLOW) $(SRAM_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	  SYNTH_NETLIST=$@ SYNTH_HINTS=$(T100_DIR)/hints \
	  $(SYNTH) > $(T100_DIR)/synth.log 2>&1 || (tail -20 $(T100_DIR)/synth.log; false)
	@grep -E '^(cells|registers|area|worst slack)' $(T100_DIR)/synth.log

# ----------------------------------------------------------------------------
# layout stages
# ----------------------------------------------------------------------------
# The top's scripts run with the design xbf_top, the revision's settings
# after the top's and the results in the revision's folder.
# $(1) stage, $(2) input, $(3) script, $(4) further inputs
define t100_stage
$(T100_DIR)/$(1).sum: $(2) $(3) $(4) $(T100_BASE) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(T100_DIR)/$(1).odb: $(T100_DIR)/$(1).sum
	DESIGN=xbf_top STAGE=$(1) STAGE_INPUT=$(2) RESULTS=$(T100_DIR) $(T100_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(T100_PART_DIR)/xbf_part.slow.lib" \
	  $(PNR) $(3) > $(T100_DIR)/$(1).log 2>&1 || (tail -30 $(T100_DIR)/$(1).log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(T100_DIR)/$(1).log

$(T100_DIR)/$(1).def $(T100_DIR)/$(1).v: $(T100_DIR)/$(1).odb
endef

T100_PLACE = flow/xbf_top_rev/place.tcl

$(eval $(call t100_stage,1_floorplan,$(T100_DIR)/synth.v,flow/xbf_top/floorplan.tcl,flow/common/scan.tcl $(T100_VIEWS)))
$(eval $(call t100_stage,2_grid,$(T100_DIR)/1_floorplan.odb,flow/xbf_top/grid.tcl,$(T100_VIEWS)))
# The pins are those of the routed 1.1 ECO top, which make builds first.
T100_PIN_SOURCE ?= $(BUILD_DIR)/xbf_top_eco/final.def

T100_PINS ?= flow/xbf_top_rev/pins.tcl

$(eval $(call t100_stage,3_pins,$(T100_DIR)/2_grid.odb,$(T100_PINS),$(T100_VIEWS) $(T100_PIN_SOURCE)))
$(T100_DIR)/3_pins.odb: export PIN_SOURCE_DEF = $(T100_PIN_SOURCE)
$(eval $(call t100_stage,4_place,$(T100_DIR)/3_pins.odb,$(T100_PLACE),flow/common/scan.tcl flow/xbf_top/scan_domains.tcl \
  flow/xbf_top/spares.tcl $(T100_VIEWS)))
$(eval $(call t100_stage,4_bypass,$(T100_DIR)/4_place.odb,flow/xbf_top_100/bypass.tcl,$(T100_VIEWS)))
$(eval $(call t100_stage,5_resize,$(T100_DIR)/4_bypass.odb,flow/common/resize.tcl,$(T100_VIEWS)))
$(eval $(call t100_stage,6_detail,$(T100_DIR)/5_resize.odb,flow/common/detail.tcl,$(T100_VIEWS)))
$(eval $(call t100_stage,6_spares,$(T100_DIR)/6_detail.odb,flow/xbf_top_100/spares.tcl,$(T100_VIEWS)))
$(eval $(call t100_stage,7_clock,$(T100_DIR)/6_spares.odb,flow/xbf_top/clock.tcl,$(T100_LATE)))
$(eval $(call t100_stage,8_global,$(T100_DIR)/7_clock.odb,flow/xbf_top/global.tcl,$(T100_LATE) $(TOP_ROUTE)))
$(eval $(call t100_stage,9_route,$(T100_DIR)/8_global.odb,flow/common/route.tcl,$(T100_VIEWS) $(TOP_ROUTE)))
$(eval $(call t100_stage,10_repair,$(T100_DIR)/9_route.odb,flow/xbf_top/repair.tcl,$(T100_LATE) $(TOP_ROUTE)))
$(eval $(call t100_stage,10_hold,$(T100_DIR)/10_repair.odb,flow/xbf_top_rev/hold.tcl,$(T100_LATE) $(TOP_ROUTE)))
$(eval $(call t100_stage,11_holes,$(T100_DIR)/10_hold.odb,flow/xbf_top_rev/holes.tcl,$(T100_DIR)/10_hold.holes $(T100_VIEWS)))
$(eval $(call t100_stage,12_fill,$(T100_DIR)/11_holes.odb,flow/common/fill.tcl,$(T100_VIEWS) $(TOP_ROUTE)))
$(eval $(call t100_stage,final,$(T100_DIR)/12_fill.odb,flow/common/finish.tcl,$(T100_VIEWS) $(TOP_ROUTE)))
$(T100_DIR)/11_holes.odb: export HOLES = $(T100_DIR)/10_hold.holes
$(T100_DIR)/spares.txt: $(T100_DIR)/4_place.odb

# holes in the routed metal that the deck's hole area rules would flag
$(T100_DIR)/10_hold.holes: $(T100_DIR)/10_hold.def flow/xbf_top/holes.py $(PLATFORM_DIR)/sky130hd.lyt $(T100_LEFS)
	$(KLAYOUT) -zz -r flow/xbf_top/holes.py -rd def_file=$< -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(T100_LEFS)" \
	  -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd top=xbf_top -rd out=$@.tmp > $@.log 2>&1 || (tail -20 $@.log; false)
	@grep '^holes:' $@.log
	@mv $@.tmp $@

# ----------------------------------------------------------------------------
# placed checks and report
# ----------------------------------------------------------------------------
$(T100_DIR)/6_detail.checked: $(T100_DIR)/6_detail.odb flow/common/checks.tcl $(T100_BASE)
	DESIGN=xbf_top STAGE=6_detail STAGE_INPUT=$< RESULTS=$(T100_DIR) GRID_CHECK_OPTIONS= $(T100_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(T100_PART_DIR)/xbf_part.slow.lib" \
	  $(PNR) flow/common/checks.tcl > $(T100_DIR)/6_detail.checks.log 2>&1 \
	  || (grep -A12 FAIL $(T100_DIR)/6_detail.checks.log; tail -5 $(T100_DIR)/6_detail.checks.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(T100_DIR)/6_detail.checks.log
	@grep '^checks:' $(T100_DIR)/6_detail.checks.log
	@touch $@

# utilization and a trial route of the placed revision
$(T100_DIR)/6_detail.report: $(T100_DIR)/6_detail.odb flow/xbf_top/report.tcl $(T100_BASE)
	DESIGN=xbf_top STAGE=6_detail STAGE_INPUT=$< RESULTS=$(T100_DIR) $(T100_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(T100_PART_DIR)/xbf_part.slow.lib" \
	  $(PNR) flow/xbf_top/report.tcl > $@.log 2>&1 || (tail -30 $@.log; false)
	@grep -E '^placement:|GRT-0096|GRT-9011' $@.log
	@touch $@

# ----------------------------------------------------------------------------
# final database, timing, paths and GDS
# ----------------------------------------------------------------------------
T100_SPEFS = $(TOP_CORNERS:%=$(T100_DIR)/final.%.spef)
$(T100_SPEFS): $(T100_DIR)/final.odb

$(T100_DIR)/final.checked: $(T100_DIR)/final.odb flow/common/final_checks.tcl flow/xbf_top/setup.tcl $(T100_SETTINGS)
	CHECK_SETUP=flow/xbf_top/setup.tcl CHECK_DEF=$(T100_DIR)/final.def CHECK_RESULTS=$(T100_DIR) $(T100_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(T100_PART_DIR)/xbf_part.slow.lib" \
	  $(FINAL_CHECK) > $(T100_DIR)/final.checks.log 2>&1 || (grep -E '^FAIL|Error' $(T100_DIR)/final.checks.log; false)
	@grep -E '^(PASS|final checks)' $(T100_DIR)/final.checks.log
	@touch $@

# one corner's timing with that corner's partition view
$(T100_DIR)/final.timing.%.rpt: $(T100_DIR)/final.odb $(T100_DIR)/final.%.spef $(T100_PART_DIR)/xbf_part.%.lib \
  flow/common/final_timing.tcl $(T100_BASE) $(TOP_ROUTE)
	DESIGN=xbf_top STAGE=final_timing STAGE_INPUT=$< RESULTS=$(T100_DIR) CORNERS=$* $(T100_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(T100_PART_DIR)/xbf_part.$*.lib" \
	  $(PNR) flow/common/final_timing.tcl > $(T100_DIR)/final.timing.$*.log 2>&1 || (tail -30 $(T100_DIR)/final.timing.$*.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(T100_DIR)/final.timing.$*.log
	@grep '^timing:' $(T100_DIR)/final.timing.$*.log

# ten worst setup paths at the slow corner and hold paths at the fast one
$(T100_DIR)/paths.%.txt: $(T100_DIR)/final.odb $(T100_SPEFS) flow/common/worst_paths.tcl $(T100_BASE) \
  constraints/xbf_top_100.func.sdc constraints/xbf_top_100.shift.sdc
	DESIGN=xbf_top STAGE_INPUT=$< RESULTS=$(T100_DIR) CORNER=$(word 1,$(subst ., ,$*)) MODE=$(word 2,$(subst ., ,$*)) \
	  MODE_SDC=constraints/xbf_top_100.$(word 2,$(subst ., ,$*)).sdc $(T100_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(T100_PART_DIR)/xbf_part.$(word 1,$(subst ., ,$*)).lib" \
	  $(PNR) flow/common/worst_paths.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
	@grep '^path:' $@.log | grep -E ' $(if $(filter slow.%,$*),setup,hold) ' > $@
	@cat $@

T100_PATHS = $(foreach mode,$(PATH_MODES),$(T100_DIR)/paths.slow.$(mode).txt $(T100_DIR)/paths.fast.$(mode).txt)

T100_CELL_GDS   = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds) $(T100_PART_DIR)/final.gds

$(T100_DIR)/final.gds.sum: $(T100_DIR)/final.def flow/xbf_top/gds.py $(PLATFORM_DIR)/sky130hd.lyt $(T100_CELL_GDS) $(T100_LEFS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(T100_DIR)/final.gds: $(T100_DIR)/final.gds.sum
	$(KLAYOUT) -zz -r flow/xbf_top/gds.py -rd def_file=$(T100_DIR)/final.def \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(T100_LEFS)" -rd cell_gds="$(T100_CELL_GDS)" \
	  -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd top=xbf_top -rd blocks=xbf_part \
	  -rd out=$@ > $(T100_DIR)/final.gds.log 2>&1 || (tail -20 $(T100_DIR)/final.gds.log; false)
	@grep '^gds:' $(T100_DIR)/final.gds.log

# the committed picture of the final layout, generated by the top's picture.py
doc/pictures/xbf_top_100.png: $(T100_DIR)/final.gds flow/xbf_top/picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/xbf_top/picture.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/sky130hd.lyp \
	  -rd out=$@ > $(T100_DIR)/picture.log 2>&1 || (tail -20 $(T100_DIR)/picture.log; false)

# ----------------------------------------------------------------------------
# targets
# ----------------------------------------------------------------------------
.PHONY: top100-picture
.PHONY: top100-synth top100-place top100-detail top100-checks top100-report top100-global top100-route top100-final
.PHONY: top100-timing top100-paths top100-gds top100
top100-synth:  $(T100_DIR)/synth.v
top100-place:  $(T100_DIR)/4_place.odb
top100-detail: $(T100_DIR)/6_detail.odb
top100-checks: $(T100_DIR)/6_detail.checked
top100-report: $(T100_DIR)/6_detail.report
top100-global: $(T100_DIR)/8_global.odb
top100-route:  $(T100_DIR)/9_route.odb
top100-final:  $(T100_DIR)/final.odb $(T100_DIR)/final.checked
top100-timing: $(TOP_CORNERS:%=$(T100_DIR)/final.timing.%.rpt)
top100-paths:  $(T100_PATHS)
top100-gds:    $(T100_DIR)/final.gds
top100-picture: doc/pictures/xbf_top_100.png
top100:         top100-final top100-timing top100-paths top100-gds

# ----------------------------------------------------------------------------
# placed paths by class
# ----------------------------------------------------------------------------
# The 2,000 worst setup endpoints of each placed level at the slow corner,
# with ideal clocks and placement parasitics, counted by class.
$(P100_DIR)/trial.txt: $(P100_DIR)/4_detail.odb flow/xbf_top_100/trial_paths.tcl $(P100_BASE)
	DESIGN=xbf_part STAGE=trial STAGE_INPUT=$< RESULTS=$(P100_DIR) CORNERS=slow $(P100_ENV) \
	  $(PNR) flow/xbf_top_100/trial_paths.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
	@grep '^trial:' $@.log | sort -k4 -g > $@
	@cat $@

$(T100_DIR)/trial.txt: $(T100_DIR)/6_detail.odb flow/xbf_top_100/trial_paths.tcl $(T100_BASE)
	DESIGN=xbf_top STAGE=trial STAGE_INPUT=$< RESULTS=$(T100_DIR) CORNERS=slow $(T100_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(T100_PART_DIR)/xbf_part.slow.lib" \
	  $(PNR) flow/xbf_top_100/trial_paths.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
	@grep '^trial:' $@.log | sort -k4 -g > $@
	@cat $@

speed-trial-paths: $(P100_DIR)/trial.txt $(T100_DIR)/trial.txt

.PHONY: speed-trial-paths

# ----------------------------------------------------------------------------
# trial of the 238-row outline
# ----------------------------------------------------------------------------
# The partition at 238 rows, routed to its views, and the top placed around
# it with the pin placer's rules, each in a folder of its own.
SPEED_OUTLINE_PART = $(BUILD_DIR)/xbf_part_100_238
SPEED_OUTLINE_TOP  = $(BUILD_DIR)/xbf_top_100_238

speed-outline-trial:
	$(MAKE) --no-print-directory P100_DIR=$(SPEED_OUTLINE_PART) P100_SETTINGS=flow/xbf_part_100/outline.tcl \
	  part100-final part100-views
	$(MAKE) --no-print-directory P100_DIR=$(SPEED_OUTLINE_PART) P100_SETTINGS=flow/xbf_part_100/outline.tcl \
	  T100_DIR=$(SPEED_OUTLINE_TOP) T100_PART_DIR=$(SPEED_OUTLINE_PART) T100_PINS=flow/xbf_top/pins.tcl top100-detail
	@grep -h '^floorplan:' $(SPEED_OUTLINE_PART)/1_floorplan.log
	@grep -h 'DIEAREA' $(SPEED_OUTLINE_PART)/final.def $(SPEED_OUTLINE_TOP)/6_detail.def
	@grep -h 'worst slack max' $(SPEED_OUTLINE_TOP)/6_detail.log

.PHONY: speed-outline-trial

# ----------------------------------------------------------------------------
# flow and sign-off extraction
# ----------------------------------------------------------------------------
# Slews at the slow corner of every pin over 0.25 ns, on the flow's final
# parasitics, on a sign-off run's and on the routed wires extracted with the
# kit's contact resistances. The sign-off run is named by T100_CORRELATE_RUN.
T100_CORRELATE_RUN ?= $(BUILD_DIR)/signoff/xbf_top_100

$(T100_DIR)/correlate.txt: $(T100_DIR)/final.odb $(T100_DIR)/final.slow.spef flow/xbf_top_100/correlate.tcl \
  $(T100_BASE) FORCE
	DESIGN=xbf_top STAGE=correlate STAGE_INPUT=$< RESULTS=$(T100_DIR) CORNERS=slow $(T100_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(T100_PART_DIR)/xbf_part.slow.lib" \
	  CORRELATE_SETS="flow $(T100_DIR)/final.slow.spef signoff $(T100_CORRELATE_RUN)/parasitics/ss_100C_1v60.spef \
	  cuts $(T100_DIR)/correlate.cuts.spef" CORRELATE_OUT=$@ \
	  $(PNR) flow/xbf_top_100/correlate.tcl > $(T100_DIR)/correlate.log 2>&1 || (tail -20 $(T100_DIR)/correlate.log; false)
	@grep '^correlate:' $(T100_DIR)/correlate.log

# Antenna ratios of every pin of the final DEF, read by the flow's checker
# and by OpenROAD's, which sign-off runs.
T100_RATIO_ENV = RATIO_LEFS="$(T100_LEFS)" RATIO_DEF=$(T100_DIR)/final.def
T100_MACROS    = xbf_part $(SRAMS)

$(T100_DIR)/antenna_ratios.txt: $(T100_DIR)/final.def flow/xbf_top_100/antenna_ratios.tcl scripts/antenna_ratios.py
	$(T100_RATIO_ENV) RATIO_REPORT=$(T100_DIR)/ratios.flow.rpt \
	  $(PNR) flow/xbf_top_100/antenna_ratios.tcl > $(T100_DIR)/ratios.flow.log 2>&1 || (tail -20 $(T100_DIR)/ratios.flow.log; false)
	$(T100_RATIO_ENV) RATIO_REPORT=$(T100_DIR)/ratios.signoff.rpt \
	  $(OPENROAD) -exit -no_init -no_splash -threads 8 flow/xbf_top_100/antenna_ratios.tcl > $(T100_DIR)/ratios.signoff.log 2>&1 \
	  || (tail -20 $(T100_DIR)/ratios.signoff.log; false)
	python3 scripts/antenna_ratios.py $(T100_DIR)/ratios.flow.rpt $(T100_DIR)/ratios.signoff.rpt --macros $(T100_MACROS) > $@.tmp
	@mv $@.tmp $@
	@cat $@

.PHONY: top100-correlate
top100-correlate: $(T100_DIR)/correlate.txt $(T100_DIR)/antenna_ratios.txt
	python3 scripts/slew_correlation.py $(T100_DIR)/correlate.txt
