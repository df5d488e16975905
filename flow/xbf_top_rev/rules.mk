# ============================================================================
# rules.mk : base-layer revision of the top, synthesis to GDS
# ============================================================================
REV_DIR        = $(BUILD_DIR)/xbf_top_rev
REV_SETTINGS   = flow/xbf_top_rev/settings.tcl
REV_PART_DIR   = $(BUILD_DIR)/xbf_part_eco
REV_PART_LEF   = $(REV_DIR)/views/xbf_part.lef
REV_PART_VIEWS = $(PART_CORNERS:%=$(REV_PART_DIR)/xbf_part.%.lib)
REV_LEFS       = $(SRAM_LEFS) $(REV_PART_LEF)
REV_VIEWS      = $(TOP_SDC) $(REV_LEFS) $(SRAM_LIBS) $(REV_PART_DIR)/xbf_part.slow.lib
REV_LATE       = $(REV_VIEWS) $(REV_PART_VIEWS) flow/xbf_top/open.tcl flow/xbf_top/arrival.tcl
REV_BASE       = $(FLOW_BASE) flow/xbf_top/setup.tcl $(REV_SETTINGS)
REV_ENV        = FLOW_SETTINGS=$(REV_SETTINGS) TOP_MACRO_LEFS="$(REV_LEFS)" TOP_PART_VIEW_DIR=$(REV_PART_DIR) \
  TOP_SRAM_LIBS="$(SRAM_LIBS)"

# patched sources, made by rev/rev.mk
REV_SOURCE_DIR = $(BUILD_DIR)/rev/src
REV_SYNTH_RTL  = $(REV_SOURCE_DIR)/rtl

# The ECO partition's abstract gets the same gate area on its inputs as in
# the 1.1 top.
$(REV_PART_LEF): $(REV_PART_DIR)/xbf_part.lef flow/xbf_top/gate_area.awk
	@mkdir -p $(@D)
	awk -v area=0.06 -f flow/xbf_top/gate_area.awk $< > $@

# ----------------------------------------------------------------------------
# synthesis
# ----------------------------------------------------------------------------
$(REV_DIR)/synth.sum: $(REV_SOURCE_DIR)/applied $(sort $(wildcard $(REV_SYNTH_RTL)/*.sv)) $(TOP_SDC) $(SRAM_LIBS) \
  tools/synth.tcl tools/tools.mk FORCE
	@STAMP_TEXT="$(REV_SYNTH_RTL)" $(STAMP) $@ $(filter-out FORCE,$^)

$(REV_DIR)/synth.v: $(REV_DIR)/synth.sum
	@mkdir -p $(@D)
	SYNTH_TOP=xbf_top SYNTH_RTL=$(REV_SYNTH_RTL)/xbf_top.sv SYNTH_LIBRARY=$(REV_SYNTH_RTL) SYNTH_SDC=$(TOP_SDC) SYNTH_KEEP= \
	  SYNTH_BLACKBOXES=xbf_part SYNTH_LIBS="$(LIB_SLOW) $(SRAM_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	  SYNTH_NETLIST=$@ SYNTH_HINTS=$(REV_DIR)/hints \
	  $(SYNTH) > $(REV_DIR)/synth.log 2>&1 || (tail -20 $(REV_DIR)/synth.log; false)
	@grep -E '^(cells|registers|area|worst slack)' $(REV_DIR)/synth.log

# ----------------------------------------------------------------------------
# layout stages
# ----------------------------------------------------------------------------
# The top's scripts run with the design xbf_top, the revision's settings
# after the top's and the results in the revision's folder.
# $(1) stage, $(2) input, $(3) script, $(4) further inputs
define rev_stage
$(REV_DIR)/$(1).sum: $(2) $(3) $(4) $(REV_BASE) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(REV_DIR)/$(1).odb: $(REV_DIR)/$(1).sum
	DESIGN=xbf_top STAGE=$(1) STAGE_INPUT=$(2) RESULTS=$(REV_DIR) $(REV_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(REV_PART_DIR)/xbf_part.slow.lib" \
	  $(PNR) $(3) > $(REV_DIR)/$(1).log 2>&1 || (tail -30 $(REV_DIR)/$(1).log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(REV_DIR)/$(1).log

$(REV_DIR)/$(1).def $(REV_DIR)/$(1).v: $(REV_DIR)/$(1).odb
endef

REV_PLACE = flow/xbf_top_rev/place.tcl

$(eval $(call rev_stage,1_floorplan,$(REV_DIR)/synth.v,flow/xbf_top/floorplan.tcl,flow/common/scan.tcl $(REV_VIEWS)))
$(eval $(call rev_stage,2_grid,$(REV_DIR)/1_floorplan.odb,flow/xbf_top/grid.tcl,$(REV_VIEWS)))
# The pins are those of the routed 1.1 ECO top, which make builds first.
REV_PIN_SOURCE ?= $(BUILD_DIR)/xbf_top_eco/final.def

$(eval $(call rev_stage,3_pins,$(REV_DIR)/2_grid.odb,flow/xbf_top_rev/pins.tcl,$(REV_VIEWS) $(REV_PIN_SOURCE)))
$(REV_DIR)/3_pins.odb: export PIN_SOURCE_DEF = $(REV_PIN_SOURCE)
$(eval $(call rev_stage,4_place,$(REV_DIR)/3_pins.odb,$(REV_PLACE),flow/common/scan.tcl flow/xbf_top/scan_domains.tcl \
  flow/xbf_top/spares.tcl $(REV_VIEWS)))
$(eval $(call rev_stage,5_resize,$(REV_DIR)/4_place.odb,flow/common/resize.tcl,$(REV_VIEWS)))
$(eval $(call rev_stage,6_detail,$(REV_DIR)/5_resize.odb,flow/common/detail.tcl,$(REV_VIEWS)))
$(eval $(call rev_stage,7_clock,$(REV_DIR)/6_detail.odb,flow/xbf_top/clock.tcl,$(REV_LATE)))
$(eval $(call rev_stage,8_global,$(REV_DIR)/7_clock.odb,flow/xbf_top/global.tcl,$(REV_LATE) $(TOP_ROUTE)))
$(eval $(call rev_stage,9_route,$(REV_DIR)/8_global.odb,flow/common/route.tcl,$(REV_VIEWS) $(TOP_ROUTE)))
$(eval $(call rev_stage,10_repair,$(REV_DIR)/9_route.odb,flow/xbf_top/repair.tcl,$(REV_LATE) $(TOP_ROUTE)))
$(eval $(call rev_stage,10_hold,$(REV_DIR)/10_repair.odb,flow/xbf_top_rev/hold.tcl,$(REV_LATE) $(TOP_ROUTE)))
$(eval $(call rev_stage,11_holes,$(REV_DIR)/10_hold.odb,flow/xbf_top_rev/holes.tcl,$(REV_DIR)/10_hold.holes $(REV_VIEWS)))
$(eval $(call rev_stage,12_fill,$(REV_DIR)/11_holes.odb,flow/common/fill.tcl,$(REV_VIEWS) $(TOP_ROUTE)))
$(eval $(call rev_stage,final,$(REV_DIR)/12_fill.odb,flow/common/finish.tcl,$(REV_VIEWS) $(TOP_ROUTE)))
$(REV_DIR)/11_holes.odb: export HOLES = $(REV_DIR)/10_hold.holes
$(REV_DIR)/spares.txt: $(REV_DIR)/4_place.odb

# holes in the routed metal that the deck's hole area rules would flag
$(REV_DIR)/10_hold.holes: $(REV_DIR)/10_hold.def flow/xbf_top/holes.py $(PLATFORM_DIR)/sky130hd.lyt $(REV_LEFS)
	$(KLAYOUT) -zz -r flow/xbf_top/holes.py -rd def_file=$< -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(REV_LEFS)" \
	  -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd top=xbf_top -rd out=$@.tmp > $@.log 2>&1 || (tail -20 $@.log; false)
	@grep '^holes:' $@.log
	@mv $@.tmp $@

# ----------------------------------------------------------------------------
# placed checks and report
# ----------------------------------------------------------------------------
$(REV_DIR)/6_detail.checked: $(REV_DIR)/6_detail.odb flow/common/checks.tcl $(REV_BASE)
	DESIGN=xbf_top STAGE=6_detail STAGE_INPUT=$< RESULTS=$(REV_DIR) GRID_CHECK_OPTIONS= $(REV_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(REV_PART_DIR)/xbf_part.slow.lib" \
	  $(PNR) flow/common/checks.tcl > $(REV_DIR)/6_detail.checks.log 2>&1 \
	  || (grep -A12 FAIL $(REV_DIR)/6_detail.checks.log; tail -5 $(REV_DIR)/6_detail.checks.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(REV_DIR)/6_detail.checks.log
	@grep '^checks:' $(REV_DIR)/6_detail.checks.log
	@touch $@

# utilization and a trial route of the placed revision
$(REV_DIR)/6_detail.report: $(REV_DIR)/6_detail.odb flow/xbf_top/report.tcl $(REV_BASE)
	DESIGN=xbf_top STAGE=6_detail STAGE_INPUT=$< RESULTS=$(REV_DIR) $(REV_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(REV_PART_DIR)/xbf_part.slow.lib" \
	  $(PNR) flow/xbf_top/report.tcl > $@.log 2>&1 || (tail -30 $@.log; false)
	@grep -E '^placement:|GRT-0096|GRT-9011' $@.log
	@touch $@

# ----------------------------------------------------------------------------
# final database, timing, paths and GDS
# ----------------------------------------------------------------------------
REV_SPEFS = $(TOP_CORNERS:%=$(REV_DIR)/final.%.spef)
$(REV_SPEFS): $(REV_DIR)/final.odb

$(REV_DIR)/final.checked: $(REV_DIR)/final.odb flow/common/final_checks.tcl flow/xbf_top/setup.tcl $(REV_SETTINGS)
	CHECK_SETUP=flow/xbf_top/setup.tcl CHECK_DEF=$(REV_DIR)/final.def CHECK_RESULTS=$(REV_DIR) $(REV_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(REV_PART_DIR)/xbf_part.slow.lib" \
	  $(FINAL_CHECK) > $(REV_DIR)/final.checks.log 2>&1 || (grep -E '^FAIL|Error' $(REV_DIR)/final.checks.log; false)
	@grep -E '^(PASS|final checks)' $(REV_DIR)/final.checks.log
	@touch $@

# one corner's timing with that corner's partition view
$(REV_DIR)/final.timing.%.rpt: $(REV_DIR)/final.odb $(REV_DIR)/final.%.spef $(REV_PART_DIR)/xbf_part.%.lib \
  flow/common/final_timing.tcl $(REV_BASE) $(TOP_ROUTE)
	DESIGN=xbf_top STAGE=final_timing STAGE_INPUT=$< RESULTS=$(REV_DIR) CORNERS=$* $(REV_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(REV_PART_DIR)/xbf_part.$*.lib" \
	  $(PNR) flow/common/final_timing.tcl > $(REV_DIR)/final.timing.$*.log 2>&1 || (tail -30 $(REV_DIR)/final.timing.$*.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(REV_DIR)/final.timing.$*.log
	@grep '^timing:' $(REV_DIR)/final.timing.$*.log

# ten worst setup paths at the slow corner and hold paths at the fast one
$(REV_DIR)/paths.%.txt: $(REV_DIR)/final.odb $(REV_SPEFS) flow/common/worst_paths.tcl $(REV_BASE) \
  constraints/xbf_top.func.sdc constraints/xbf_top.shift.sdc
	DESIGN=xbf_top STAGE_INPUT=$< RESULTS=$(REV_DIR) CORNER=$(word 1,$(subst ., ,$*)) MODE=$(word 2,$(subst ., ,$*)) \
	  MODE_SDC=constraints/xbf_top.$(word 2,$(subst ., ,$*)).sdc $(REV_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(REV_PART_DIR)/xbf_part.$(word 1,$(subst ., ,$*)).lib" \
	  $(PNR) flow/common/worst_paths.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
	@grep '^path:' $@.log | grep -E ' $(if $(filter slow.%,$*),setup,hold) ' > $@
	@cat $@

REV_PATHS = $(foreach mode,$(PATH_MODES),$(REV_DIR)/paths.slow.$(mode).txt $(REV_DIR)/paths.fast.$(mode).txt)

REV_CELL_GDS   = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds) $(REV_PART_DIR)/final.gds

$(REV_DIR)/final.gds.sum: $(REV_DIR)/final.def flow/xbf_top/gds.py $(PLATFORM_DIR)/sky130hd.lyt $(REV_CELL_GDS) $(REV_LEFS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(REV_DIR)/final.gds: $(REV_DIR)/final.gds.sum
	$(KLAYOUT) -zz -r flow/xbf_top/gds.py -rd def_file=$(REV_DIR)/final.def \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(REV_LEFS)" -rd cell_gds="$(REV_CELL_GDS)" \
	  -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd top=xbf_top -rd blocks=xbf_part \
	  -rd out=$@ > $(REV_DIR)/final.gds.log 2>&1 || (tail -20 $(REV_DIR)/final.gds.log; false)
	@grep '^gds:' $(REV_DIR)/final.gds.log

# the committed picture of the final layout, generated by the top's picture.py
doc/pictures/xbf_top_rev.png: $(REV_DIR)/final.gds flow/xbf_top/picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/xbf_top/picture.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/sky130hd.lyp \
	  -rd out=$@ > $(REV_DIR)/picture.log 2>&1 || (tail -20 $(REV_DIR)/picture.log; false)

# ----------------------------------------------------------------------------
# targets
# ----------------------------------------------------------------------------
.PHONY: top-rev-picture
.PHONY: top-rev-synth top-rev-place top-rev-detail top-rev-checks top-rev-report top-rev-global top-rev-route top-rev-final
.PHONY: top-rev-timing top-rev-paths top-rev-gds top-rev
top-rev-synth:  $(REV_DIR)/synth.v
top-rev-place:  $(REV_DIR)/4_place.odb
top-rev-detail: $(REV_DIR)/6_detail.odb
top-rev-checks: $(REV_DIR)/6_detail.checked
top-rev-report: $(REV_DIR)/6_detail.report
top-rev-global: $(REV_DIR)/8_global.odb
top-rev-route:  $(REV_DIR)/9_route.odb
top-rev-final:  $(REV_DIR)/final.odb $(REV_DIR)/final.checked
top-rev-timing: $(TOP_CORNERS:%=$(REV_DIR)/final.timing.%.rpt)
top-rev-paths:  $(REV_PATHS)
top-rev-gds:    $(REV_DIR)/final.gds
top-rev-picture: doc/pictures/xbf_top_rev.png
top-rev:        top-rev-final top-rev-timing top-rev-paths top-rev-gds

# ----------------------------------------------------------------------------
# reset paths before and after
# ----------------------------------------------------------------------------
# Worst recovery and removal of each region, and the worst setup path, on the
# flow's extracted parasitics of the routed 1.1 top and of the revision, one
# corner a session.
REV_RESET_REPORTS = $(foreach corner,slow fast,$(REV_DIR)/reset.frozen.$(corner).txt $(REV_DIR)/reset.rev.$(corner).txt)

$(REV_DIR)/reset.frozen.%.txt: $(TOP_DIR)/final.odb $(TOP_DIR)/final.%.spef flow/xbf_top_rev/reset_paths.tcl
	DESIGN=xbf_top STAGE=reset STAGE_INPUT=$< RESULTS=$(REV_DIR) CORNERS=$* RESET_SPEF=$(TOP_DIR)/final.$*.spef \
	  TOP_MACRO_LEFS="$(SRAM_LEFS) $(TOP_PART_LEF)" TOP_MACRO_LIBS="$(SRAM_LIBS) $(BUILD_DIR)/xbf_part/xbf_part.$*.lib" \
	  TOP_SRAM_LIBS="$(SRAM_LIBS)" TOP_PART_VIEW_DIR=$(BUILD_DIR)/xbf_part \
	  $(PNR) flow/xbf_top_rev/reset_paths.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
	@grep '^reset:' $@.log > $@

$(REV_DIR)/reset.rev.%.txt: $(REV_DIR)/final.odb $(REV_DIR)/final.%.spef flow/xbf_top_rev/reset_paths.tcl
	DESIGN=xbf_top STAGE=reset STAGE_INPUT=$< RESULTS=$(REV_DIR) CORNERS=$* RESET_SPEF=$(REV_DIR)/final.$*.spef $(REV_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(REV_PART_DIR)/xbf_part.$*.lib" \
	  $(PNR) flow/xbf_top_rev/reset_paths.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
	@grep '^reset:' $@.log > $@

top-rev-reset-report: $(REV_RESET_REPORTS)
	@cat $^

.PHONY: top-rev-reset-report
