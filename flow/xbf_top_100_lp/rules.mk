# ============================================================================
# rules.mk : top of the power-recovered speed grade
# ============================================================================
T100LP_DIR        = $(BUILD_DIR)/xbf_top_100_lp
T100LP_SETTINGS   = flow/xbf_top_100_lp/settings.tcl
T100LP_SDC        = constraints/xbf_top_100.func.sdc
T100LP_PART_DIR  ?= $(P100LP_DIR)
T100LP_PART_LEF   = $(T100LP_DIR)/views/xbf_part.lef
T100LP_PART_VIEWS = $(PART_CORNERS:%=$(T100LP_PART_DIR)/xbf_part.%.lib)
T100LP_LEFS       = $(SRAM_LEFS) $(T100LP_PART_LEF)
T100LP_VIEWS      = $(T100LP_SDC) $(T100LP_LEFS) $(SRAM_LIBS) $(T100LP_PART_DIR)/xbf_part.slow.lib
T100LP_LATE       = $(T100LP_VIEWS) $(T100LP_PART_VIEWS) flow/xbf_top/open.tcl flow/xbf_top/arrival.tcl
T100LP_ROUTE      = flow/xbf_top_100_lp/route.tcl
T100LP_BASE       = $(FLOW_BASE) flow/xbf_top/setup.tcl $(REV_SETTINGS) flow/xbf_top_100/settings.tcl $(T100LP_SETTINGS) \
  flow/xbf_top_100/flow.sdc flow/xbf_top_100/route.tcl $(T100LP_ROUTE)
T100LP_ENV        = FLOW_SETTINGS=$(T100LP_SETTINGS) FLOW_ROUTE_SETTINGS=$(T100LP_ROUTE) TOP_MACRO_LEFS="$(T100LP_LEFS)" \
  TOP_PART_VIEW_DIR=$(T100LP_PART_DIR) TOP_SRAM_LIBS="$(SRAM_LIBS)"

# patched sources of this grade, made by lp/lp.mk
T100LP_SYNTH_RTL  = $(LP_SRC)/rtl

$(T100LP_PART_LEF): $(T100LP_PART_DIR)/xbf_part.lef flow/xbf_top/gate_area.awk
	@mkdir -p $(@D)
	awk -v area=0.06 -f flow/xbf_top/gate_area.awk $< > $@

# ----------------------------------------------------------------------------
# synthesis
# ----------------------------------------------------------------------------
$(T100LP_DIR)/synth.sum: $(LP_SRC)/applied $(T100LP_SDC) $(SRAM_LIBS) \
  tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D)
	@STAMP_TEXT="$(T100LP_SYNTH_RTL) $$(cat $(T100LP_SYNTH_RTL)/*.sv | sha256sum)" $(STAMP) $@ $(filter-out FORCE,$^)

$(T100LP_DIR)/synth.v: $(T100LP_DIR)/synth.sum
	@mkdir -p $(@D)
	SYNTH_TOP=xbf_top SYNTH_RTL=$(T100LP_SYNTH_RTL)/xbf_top.sv SYNTH_LIBRARY=$(T100LP_SYNTH_RTL) SYNTH_SDC=$(T100LP_SDC) SYNTH_KEEP= \
	  SYNTH_BLACKBOXES=xbf_part SYNTH_LIBS="$(LIB_SLOW) $(SRAM_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	  SYNTH_NETLIST=$@ SYNTH_HINTS=$(T100LP_DIR)/hints \
	  $(SYNTH) > $(T100LP_DIR)/synth.log 2>&1 || (tail -20 $(T100LP_DIR)/synth.log; false)
	@grep -E '^(cells|registers|area|worst slack)' $(T100LP_DIR)/synth.log

# ----------------------------------------------------------------------------
# layout stages
# ----------------------------------------------------------------------------
# The speed grade's stages and scripts around the power-recovered
# partition, with the power recovery settings read after the speed grade's.
# $(1) stage, $(2) input, $(3) script, $(4) further inputs
define t100lp_stage
$(T100LP_DIR)/$(1).sum: $(2) $(3) $(4) $(T100LP_BASE) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(T100LP_DIR)/$(1).odb: $(T100LP_DIR)/$(1).sum
	DESIGN=xbf_top STAGE=$(1) STAGE_INPUT=$(2) RESULTS=$(T100LP_DIR) $(T100LP_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(T100LP_PART_DIR)/xbf_part.slow.lib" \
	  $(PNR) $(3) > $(T100LP_DIR)/$(1).log 2>&1 || (tail -30 $(T100LP_DIR)/$(1).log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(T100LP_DIR)/$(1).log

$(T100LP_DIR)/$(1).def $(T100LP_DIR)/$(1).v: $(T100LP_DIR)/$(1).odb
endef

# The pins are those of the routed 1.1 ECO top, as for the speed grade.
T100LP_PIN_SOURCE ?= $(BUILD_DIR)/xbf_top_eco/final.def
T100LP_PINS       ?= flow/xbf_top_rev/pins.tcl
T100LP_PLACE       = flow/xbf_top_rev/place.tcl

$(eval $(call t100lp_stage,1_floorplan,$(T100LP_DIR)/synth.v,flow/xbf_top/floorplan.tcl,flow/common/scan.tcl $(T100LP_VIEWS)))
$(eval $(call t100lp_stage,2_grid,$(T100LP_DIR)/1_floorplan.odb,flow/xbf_top/grid.tcl,$(T100LP_VIEWS)))
$(eval $(call t100lp_stage,3_pins,$(T100LP_DIR)/2_grid.odb,$(T100LP_PINS),$(T100LP_VIEWS) $(T100LP_PIN_SOURCE)))
$(eval $(call t100lp_stage,4_place,$(T100LP_DIR)/3_pins.odb,$(T100LP_PLACE),flow/common/scan.tcl flow/xbf_top/scan_domains.tcl \
  flow/xbf_top/spares.tcl $(T100LP_VIEWS)))
$(eval $(call t100lp_stage,4_bypass,$(T100LP_DIR)/4_place.odb,flow/xbf_top_100/bypass.tcl,$(T100LP_VIEWS)))
$(eval $(call t100lp_stage,5_resize,$(T100LP_DIR)/4_bypass.odb,flow/common/resize.tcl,$(T100LP_VIEWS)))
$(eval $(call t100lp_stage,6_detail,$(T100LP_DIR)/5_resize.odb,flow/common/detail.tcl,$(T100LP_VIEWS)))
$(eval $(call t100lp_stage,6_spares,$(T100LP_DIR)/6_detail.odb,flow/xbf_top_100/spares.tcl,$(T100LP_VIEWS)))
$(eval $(call t100lp_stage,7_clock,$(T100LP_DIR)/6_spares.odb,flow/xbf_top/clock.tcl,$(T100LP_LATE)))
$(eval $(call t100lp_stage,8_global,$(T100LP_DIR)/7_clock.odb,flow/xbf_top/global.tcl,$(T100LP_LATE) $(TOP_ROUTE)))
$(eval $(call t100lp_stage,9_route,$(T100LP_DIR)/8_global.odb,flow/common/route.tcl,$(T100LP_VIEWS) $(TOP_ROUTE)))
$(eval $(call t100lp_stage,10_repair,$(T100LP_DIR)/9_route.odb,flow/xbf_top/repair.tcl,$(T100LP_LATE) $(TOP_ROUTE)))
$(eval $(call t100lp_stage,10_hold,$(T100LP_DIR)/10_repair.odb,flow/xbf_top_rev/hold.tcl,$(T100LP_LATE) $(TOP_ROUTE)))
$(eval $(call t100lp_stage,11_holes,$(T100LP_DIR)/10_hold.odb,flow/xbf_top_rev/holes.tcl,$(T100LP_DIR)/10_hold.holes $(T100LP_VIEWS)))
$(eval $(call t100lp_stage,12_fill,$(T100LP_DIR)/11_holes.odb,flow/common/fill.tcl,$(T100LP_VIEWS) $(TOP_ROUTE)))
$(eval $(call t100lp_stage,final,$(T100LP_DIR)/12_fill.odb,flow/common/finish.tcl,$(T100LP_VIEWS) $(TOP_ROUTE)))
$(T100LP_DIR)/3_pins.odb: export PIN_SOURCE_DEF = $(T100LP_PIN_SOURCE)
$(T100LP_DIR)/11_holes.odb: export HOLES = $(T100LP_DIR)/10_hold.holes
$(T100LP_DIR)/spares.txt: $(T100LP_DIR)/4_place.odb

# holes in the routed metal that the deck's hole area rules would flag
$(T100LP_DIR)/10_hold.holes: $(T100LP_DIR)/10_hold.def flow/xbf_top/holes.py $(PLATFORM_DIR)/sky130hd.lyt $(T100LP_LEFS)
	$(KLAYOUT) -zz -r flow/xbf_top/holes.py -rd def_file=$< -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(T100LP_LEFS)" \
	  -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd top=xbf_top -rd out=$@.tmp > $@.log 2>&1 || (tail -20 $@.log; false)
	@grep '^holes:' $@.log
	@mv $@.tmp $@

# ----------------------------------------------------------------------------
# placed checks and report
# ----------------------------------------------------------------------------
$(T100LP_DIR)/6_detail.checked: $(T100LP_DIR)/6_detail.odb flow/common/checks.tcl $(T100LP_BASE)
	DESIGN=xbf_top STAGE=6_detail STAGE_INPUT=$< RESULTS=$(T100LP_DIR) GRID_CHECK_OPTIONS= $(T100LP_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(T100LP_PART_DIR)/xbf_part.slow.lib" \
	  $(PNR) flow/common/checks.tcl > $(T100LP_DIR)/6_detail.checks.log 2>&1 \
	  || (grep -A12 FAIL $(T100LP_DIR)/6_detail.checks.log; tail -5 $(T100LP_DIR)/6_detail.checks.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(T100LP_DIR)/6_detail.checks.log
	@grep '^checks:' $(T100LP_DIR)/6_detail.checks.log
	@touch $@

# utilization and a trial route of the placed top
$(T100LP_DIR)/6_detail.report: $(T100LP_DIR)/6_detail.odb flow/xbf_top/report.tcl $(T100LP_BASE)
	DESIGN=xbf_top STAGE=6_detail STAGE_INPUT=$< RESULTS=$(T100LP_DIR) $(T100LP_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(T100LP_PART_DIR)/xbf_part.slow.lib" \
	  $(PNR) flow/xbf_top/report.tcl > $@.log 2>&1 || (tail -30 $@.log; false)
	@grep -E '^placement:|GRT-0096|GRT-9011' $@.log
	@touch $@

# ----------------------------------------------------------------------------
# final database, timing, paths and GDS
# ----------------------------------------------------------------------------
T100LP_SPEFS = $(TOP_CORNERS:%=$(T100LP_DIR)/final.%.spef)
$(T100LP_SPEFS): $(T100LP_DIR)/final.odb

$(T100LP_DIR)/final.checked: $(T100LP_DIR)/final.odb flow/common/final_checks.tcl flow/xbf_top/setup.tcl \
  flow/xbf_top_100/settings.tcl $(T100LP_SETTINGS)
	CHECK_SETUP=flow/xbf_top/setup.tcl CHECK_DEF=$(T100LP_DIR)/final.def CHECK_RESULTS=$(T100LP_DIR) $(T100LP_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(T100LP_PART_DIR)/xbf_part.slow.lib" \
	  $(FINAL_CHECK) > $(T100LP_DIR)/final.checks.log 2>&1 || (grep -E '^FAIL|Error' $(T100LP_DIR)/final.checks.log; false)
	@grep -E '^(PASS|final checks)' $(T100LP_DIR)/final.checks.log
	@touch $@

# one corner's timing with that corner's partition view
$(T100LP_DIR)/final.timing.%.rpt: $(T100LP_DIR)/final.odb $(T100LP_DIR)/final.%.spef $(T100LP_PART_DIR)/xbf_part.%.lib \
  flow/common/final_timing.tcl $(T100LP_BASE) $(TOP_ROUTE)
	DESIGN=xbf_top STAGE=final_timing STAGE_INPUT=$< RESULTS=$(T100LP_DIR) CORNERS=$* $(T100LP_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(T100LP_PART_DIR)/xbf_part.$*.lib" \
	  $(PNR) flow/common/final_timing.tcl > $(T100LP_DIR)/final.timing.$*.log 2>&1 || (tail -30 $(T100LP_DIR)/final.timing.$*.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(T100LP_DIR)/final.timing.$*.log
	@grep '^timing:' $(T100LP_DIR)/final.timing.$*.log

# ten worst setup paths at the slow corner and hold paths at the fast one
$(T100LP_DIR)/paths.%.txt: $(T100LP_DIR)/final.odb $(T100LP_SPEFS) flow/common/worst_paths.tcl $(T100LP_BASE) \
  constraints/xbf_top_100.func.sdc constraints/xbf_top_100.shift.sdc
	DESIGN=xbf_top STAGE_INPUT=$< RESULTS=$(T100LP_DIR) CORNER=$(word 1,$(subst ., ,$*)) MODE=$(word 2,$(subst ., ,$*)) \
	  MODE_SDC=constraints/xbf_top_100.$(word 2,$(subst ., ,$*)).sdc $(T100LP_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(T100LP_PART_DIR)/xbf_part.$(word 1,$(subst ., ,$*)).lib" \
	  $(PNR) flow/common/worst_paths.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
	@grep '^path:' $@.log | grep -E ' $(if $(filter slow.%,$*),setup,hold) ' > $@
	@cat $@

T100LP_PATHS = $(foreach mode,$(PATH_MODES),$(T100LP_DIR)/paths.slow.$(mode).txt $(T100LP_DIR)/paths.fast.$(mode).txt)

T100LP_CELL_GDS = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds) $(T100LP_PART_DIR)/final.gds

$(T100LP_DIR)/final.gds.sum: $(T100LP_DIR)/final.def flow/xbf_top/gds.py $(PLATFORM_DIR)/sky130hd.lyt $(T100LP_CELL_GDS) \
  $(T100LP_LEFS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(T100LP_DIR)/final.gds: $(T100LP_DIR)/final.gds.sum
	$(KLAYOUT) -zz -r flow/xbf_top/gds.py -rd def_file=$(T100LP_DIR)/final.def \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(T100LP_LEFS)" -rd cell_gds="$(T100LP_CELL_GDS)" \
	  -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd top=xbf_top -rd blocks=xbf_part \
	  -rd out=$@ > $(T100LP_DIR)/final.gds.log 2>&1 || (tail -20 $(T100LP_DIR)/final.gds.log; false)
	@grep '^gds:' $(T100LP_DIR)/final.gds.log

doc/pictures/xbf_top_100_lp.png: $(T100LP_DIR)/final.gds flow/xbf_top/picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/xbf_top/picture.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/sky130hd.lyp \
	  -rd out=$@ > $(T100LP_DIR)/picture.log 2>&1 || (tail -20 $(T100LP_DIR)/picture.log; false)

# ----------------------------------------------------------------------------
# flow and sign-off extraction
# ----------------------------------------------------------------------------
# The speed top's comparison of slews and antenna ratios, on this top and
# the sign-off run named by T100LP_CORRELATE_RUN.
T100LP_CORRELATE_RUN ?= $(BUILD_DIR)/signoff/xbf_top_100_lp

$(T100LP_DIR)/correlate.txt: $(T100LP_DIR)/final.odb $(T100LP_DIR)/final.slow.spef flow/xbf_top_100/correlate.tcl \
  $(T100LP_BASE) FORCE
	DESIGN=xbf_top STAGE=correlate STAGE_INPUT=$< RESULTS=$(T100LP_DIR) CORNERS=slow $(T100LP_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(T100LP_PART_DIR)/xbf_part.slow.lib" \
	  CORRELATE_SETS="flow $(T100LP_DIR)/final.slow.spef signoff $(T100LP_CORRELATE_RUN)/parasitics/ss_100C_1v60.spef \
	  cuts $(T100LP_DIR)/correlate.cuts.spef" CORRELATE_OUT=$@ \
	  $(PNR) flow/xbf_top_100/correlate.tcl > $(T100LP_DIR)/correlate.log 2>&1 || (tail -20 $(T100LP_DIR)/correlate.log; false)
	@grep '^correlate:' $(T100LP_DIR)/correlate.log

T100LP_RATIO_ENV = RATIO_LEFS="$(T100LP_LEFS)" RATIO_DEF=$(T100LP_DIR)/final.def

$(T100LP_DIR)/antenna_ratios.txt: $(T100LP_DIR)/final.def flow/xbf_top_100/antenna_ratios.tcl scripts/antenna_ratios.py
	$(T100LP_RATIO_ENV) RATIO_REPORT=$(T100LP_DIR)/ratios.flow.rpt \
	  $(PNR) flow/xbf_top_100/antenna_ratios.tcl > $(T100LP_DIR)/ratios.flow.log 2>&1 \
	  || (tail -20 $(T100LP_DIR)/ratios.flow.log; false)
	$(T100LP_RATIO_ENV) RATIO_REPORT=$(T100LP_DIR)/ratios.signoff.rpt \
	  $(OPENROAD) -exit -no_init -no_splash -threads 8 flow/xbf_top_100/antenna_ratios.tcl > $(T100LP_DIR)/ratios.signoff.log 2>&1 \
	  || (tail -20 $(T100LP_DIR)/ratios.signoff.log; false)
	python3 scripts/antenna_ratios.py $(T100LP_DIR)/ratios.flow.rpt $(T100LP_DIR)/ratios.signoff.rpt --macros xbf_part $(SRAMS) > $@.tmp
	@mv $@.tmp $@
	@cat $@

# ----------------------------------------------------------------------------
# targets
# ----------------------------------------------------------------------------
.PHONY: top100lp-synth top100lp-place top100lp-detail top100lp-checks top100lp-report top100lp-global top100lp-route
.PHONY: top100lp-final top100lp-timing top100lp-paths top100lp-gds top100lp-picture top100lp-correlate top100lp
top100lp-synth:   $(T100LP_DIR)/synth.v
top100lp-place:   $(T100LP_DIR)/4_place.odb
top100lp-detail:  $(T100LP_DIR)/6_detail.odb
top100lp-checks:  $(T100LP_DIR)/6_detail.checked
top100lp-report:  $(T100LP_DIR)/6_detail.report
top100lp-global:  $(T100LP_DIR)/8_global.odb
top100lp-route:   $(T100LP_DIR)/9_route.odb
top100lp-final:   $(T100LP_DIR)/final.odb $(T100LP_DIR)/final.checked
top100lp-timing:  $(TOP_CORNERS:%=$(T100LP_DIR)/final.timing.%.rpt)
top100lp-paths:   $(T100LP_PATHS)
top100lp-gds:     $(T100LP_DIR)/final.gds
top100lp-picture: doc/pictures/xbf_top_100_lp.png
top100lp:         top100lp-final top100lp-timing top100lp-paths top100lp-gds

top100lp-correlate: $(T100LP_DIR)/correlate.txt $(T100LP_DIR)/antenna_ratios.txt
	python3 scripts/slew_correlation.py $(T100LP_DIR)/correlate.txt
