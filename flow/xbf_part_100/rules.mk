# ============================================================================
# rules.mk : partition of the 100 MHz speed grade, synthesis to views
# ============================================================================
P100_DIR      = $(BUILD_DIR)/xbf_part_100
P100_SETTINGS = flow/xbf_part_100/settings.tcl
P100_SDC      = constraints/xbf_part_100.func.sdc
P100_BASE     = $(FLOW_BASE) flow/xbf_part/setup.tcl $(P100_SETTINGS) $(P100_SDC)
P100_ENV      = FLOW_SETTINGS=$(P100_SETTINGS)
P100_RTL_DIR  = $(SPEED_SRC)/rtl

# ----------------------------------------------------------------------------
# synthesis
# ----------------------------------------------------------------------------
$(P100_DIR)/synth.sum: $(SPEED_SRC)/applied $(P100_SDC) tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D)
	@STAMP_TEXT="$(P100_RTL_DIR) $$(cat $(SPEED_SRC)/rtl/*.sv | sha256sum)" $(STAMP) $@ $(filter-out FORCE,$^)

$(P100_DIR)/synth.v: $(P100_DIR)/synth.sum
	SYNTH_TOP=xbf_part SYNTH_RTL=$(P100_RTL_DIR)/xbf_part.sv SYNTH_LIBRARY=$(P100_RTL_DIR) SYNTH_SDC=$(P100_SDC) SYNTH_KEEP= \
	  SYNTH_LIBS="$(LIB_SLOW)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	  SYNTH_NETLIST=$@ SYNTH_HINTS=$(P100_DIR)/hints \
	  $(SYNTH) > $(P100_DIR)/synth.log 2>&1 || (tail -20 $(P100_DIR)/synth.log; false)
	@grep -E '^(cells|registers|area|worst slack)' $(P100_DIR)/synth.log

# ----------------------------------------------------------------------------
# layout stages
# ----------------------------------------------------------------------------
# The partition's scripts run with the speed grade's settings after the
# partition's own and the results in the speed grade's folder.
# $(1) stage, $(2) input, $(3) script, $(4) further inputs
define p100_stage
$(P100_DIR)/$(1).sum: $(2) $(3) $(4) $(P100_BASE) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(P100_DIR)/$(1).odb: $(P100_DIR)/$(1).sum
	DESIGN=xbf_part STAGE=$(1) STAGE_INPUT=$(2) RESULTS=$(P100_DIR) $(P100_ENV) \
	  $(PNR) $(3) > $(P100_DIR)/$(1).log 2>&1 || (tail -30 $(P100_DIR)/$(1).log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(P100_DIR)/$(1).log

$(P100_DIR)/$(1).def $(P100_DIR)/$(1).v: $(P100_DIR)/$(1).odb
endef

$(eval $(call p100_stage,1_floorplan,$(P100_DIR)/synth.v,flow/xbf_part/floorplan.tcl,flow/xbf_part/pdn.tcl flow/common/scan.tcl))
$(eval $(call p100_stage,2_place,$(P100_DIR)/1_floorplan.odb,flow/xbf_part/place.tcl,flow/common/scan.tcl))
$(eval $(call p100_stage,3_resize,$(P100_DIR)/2_place.odb,flow/common/resize.tcl,))
$(eval $(call p100_stage,4_detail,$(P100_DIR)/3_resize.odb,flow/common/detail.tcl,))
$(eval $(call p100_stage,5_clock,$(P100_DIR)/4_detail.odb,flow/common/clock.tcl,))
$(eval $(call p100_stage,6_groute,$(P100_DIR)/5_clock.odb,flow/common/global_route.tcl,$(PART_ROUTE)))
$(eval $(call p100_stage,7_route,$(P100_DIR)/6_groute.odb,flow/common/route.tcl,$(PART_ROUTE)))
$(eval $(call p100_stage,8_fill,$(P100_DIR)/7_route.odb,flow/common/fill.tcl,$(PART_ROUTE)))
$(eval $(call p100_stage,final,$(P100_DIR)/8_fill.odb,flow/common/finish.tcl,$(PART_ROUTE)))

P100_SPEFS = $(PART_CORNERS:%=$(P100_DIR)/final.%.spef)
$(P100_SPEFS): $(P100_DIR)/final.odb

# ----------------------------------------------------------------------------
# placed checks
# ----------------------------------------------------------------------------
$(P100_DIR)/2_place.checked: $(P100_DIR)/2_place.odb flow/common/checks.tcl $(P100_BASE)
	DESIGN=xbf_part STAGE=2_place STAGE_INPUT=$< RESULTS=$(P100_DIR) GRID_CHECK_OPTIONS="-floorplanning -fed_at_ports" \
	  $(P100_ENV) $(PNR) flow/common/checks.tcl > $(P100_DIR)/2_place.checks.log 2>&1 \
	  || (grep -A12 FAIL $(P100_DIR)/2_place.checks.log; tail -5 $(P100_DIR)/2_place.checks.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(P100_DIR)/2_place.checks.log
	@grep '^checks:' $(P100_DIR)/2_place.checks.log
	@touch $@

# ----------------------------------------------------------------------------
# final database, timing, paths, GDS and views
# ----------------------------------------------------------------------------
$(P100_DIR)/final.checked: $(P100_DIR)/final.def flow/common/final_checks.tcl $(P100_BASE)
	CHECK_SETUP=flow/xbf_part/setup.tcl CHECK_DEF=$< CHECK_RESULTS=$(P100_DIR) $(P100_ENV) \
	  $(FINAL_CHECK) > $(P100_DIR)/final.checks.log 2>&1 || (grep -E '^FAIL|Error' $(P100_DIR)/final.checks.log; false)
	@grep -E '^(PASS|final checks)' $(P100_DIR)/final.checks.log
	@touch $@

$(P100_DIR)/final.timing.%.rpt: $(P100_DIR)/final.odb $(P100_DIR)/final.%.spef flow/common/final_timing.tcl $(P100_BASE) $(PART_ROUTE)
	DESIGN=xbf_part STAGE=final_timing STAGE_INPUT=$< RESULTS=$(P100_DIR) CORNERS=$* $(P100_ENV) \
	  $(PNR) flow/common/final_timing.tcl > $(P100_DIR)/final.timing.$*.log 2>&1 || (tail -30 $(P100_DIR)/final.timing.$*.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(P100_DIR)/final.timing.$*.log
	@grep '^timing:' $(P100_DIR)/final.timing.$*.log

# ten worst setup paths at the slow corner and hold paths at the fast one
$(P100_DIR)/paths.%.txt: $(P100_DIR)/final.odb $(P100_SPEFS) flow/common/worst_paths.tcl $(P100_BASE) \
  constraints/xbf_part_100.func.sdc constraints/xbf_part_100.shift.sdc
	DESIGN=xbf_part STAGE_INPUT=$< RESULTS=$(P100_DIR) CORNER=$(word 1,$(subst ., ,$*)) MODE=$(word 2,$(subst ., ,$*)) \
	  MODE_SDC=constraints/xbf_part_100.$(word 2,$(subst ., ,$*)).sdc $(P100_ENV) \
	  $(PNR) flow/common/worst_paths.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
	@grep '^path:' $@.log | grep -E ' $(if $(filter slow.%,$*),setup,hold) ' > $@
	@cat $@

P100_PATHS = $(foreach mode,$(PATH_MODES),$(P100_DIR)/paths.slow.$(mode).txt $(P100_DIR)/paths.fast.$(mode).txt)

$(P100_DIR)/final.gds.sum: $(P100_DIR)/final.def flow/common/gds.py $(PLATFORM_DIR)/sky130hd.lyt $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(P100_DIR)/final.gds: $(P100_DIR)/final.gds.sum
	$(KLAYOUT) -zz -r flow/common/gds.py -rd def_file=$(P100_DIR)/final.def -rd lef_files="$(TECH_LEF) $(CELL_LEF)" \
	  -rd cell_gds=$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd top=xbf_part \
	  -rd out=$@ > $(P100_DIR)/final.gds.log 2>&1 || (tail -20 $(P100_DIR)/final.gds.log; false)
	@grep '^gds:' $(P100_DIR)/final.gds.log

doc/pictures/xbf_part_100.png: $(P100_DIR)/final.gds flow/common/picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/common/picture.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/sky130hd.lyp \
	  -rd out=$@ > $(P100_DIR)/picture.log 2>&1 || (tail -20 $(P100_DIR)/picture.log; false)

# abstract and timing views for the top, each corner in a session of its own
$(P100_DIR)/views.sdc: $(P100_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(P100_DIR)/xbf_part.%.lib: $(P100_DIR)/final.odb $(P100_DIR)/final.%.spef $(P100_DIR)/views.sdc flow/common/block_views.tcl $(P100_BASE)
	DESIGN=xbf_part STAGE_INPUT=$< RESULTS=$(P100_DIR) CORNER=$* VIEW_SDC=$(P100_DIR)/views.sdc $(P100_ENV) \
	  $(PNR) flow/common/block_views.tcl > $(P100_DIR)/views.$*.log 2>&1 || (tail -30 $(P100_DIR)/views.$*.log; false)

$(P100_DIR)/xbf_part.lef: $(P100_DIR)/xbf_part.slow.lib

# ----------------------------------------------------------------------------
# targets
# ----------------------------------------------------------------------------
.PHONY: part100-synth part100-place part100-resize part100-detail part100-clock part100-checks part100-groute
.PHONY: part100-route part100-final part100-timing part100-paths part100-gds part100-views part100-picture part100
part100-synth:   $(P100_DIR)/synth.v
part100-place:   $(P100_DIR)/2_place.odb
part100-resize:  $(P100_DIR)/3_resize.odb
part100-detail:  $(P100_DIR)/4_detail.odb
part100-clock:   $(P100_DIR)/5_clock.odb
part100-checks:  $(P100_DIR)/2_place.checked
part100-groute:  $(P100_DIR)/6_groute.odb
part100-route:   $(P100_DIR)/7_route.odb
part100-final:   $(P100_DIR)/final.odb $(P100_DIR)/final.checked
part100-timing:  $(PART_CORNERS:%=$(P100_DIR)/final.timing.%.rpt)
part100-paths:   $(P100_PATHS)
part100-gds:     $(P100_DIR)/final.gds
part100-views:   $(P100_DIR)/xbf_part.lef $(PART_CORNERS:%=$(P100_DIR)/xbf_part.%.lib)
part100-picture: doc/pictures/xbf_part_100.png
part100:         part100-final part100-timing part100-paths part100-gds part100-views
