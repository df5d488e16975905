# ============================================================================
# rules.mk : partition of the power-recovered speed grade
# ============================================================================
P100LP_DIR      = $(BUILD_DIR)/xbf_part_100_lp
P100LP_SETTINGS = flow/xbf_part_100_lp/settings.tcl
P100LP_SDC      = constraints/xbf_part_100.func.sdc
P100LP_BASE     = $(FLOW_BASE) flow/xbf_part/setup.tcl flow/xbf_part_100/settings.tcl $(P100LP_SETTINGS) $(P100LP_SDC)
P100LP_ENV      = FLOW_SETTINGS=$(P100LP_SETTINGS)
P100LP_RTL_DIR  = $(LP_SRC)/rtl

# ----------------------------------------------------------------------------
# synthesis
# ----------------------------------------------------------------------------
$(P100LP_DIR)/synth.sum: $(LP_SRC)/applied $(P100LP_SDC) tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D)
	@STAMP_TEXT="$(P100LP_RTL_DIR) $$(cat $(LP_SRC)/rtl/*.sv | sha256sum)" $(STAMP) $@ $(filter-out FORCE,$^)

$(P100LP_DIR)/synth.v: $(P100LP_DIR)/synth.sum
	SYNTH_TOP=xbf_part SYNTH_RTL=$(P100LP_RTL_DIR)/xbf_part.sv SYNTH_LIBRARY=$(P100LP_RTL_DIR) SYNTH_SDC=$(P100LP_SDC) SYNTH_KEEP= \
	  SYNTH_LIBS="$(LIB_SLOW)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	  SYNTH_NETLIST=$@ SYNTH_HINTS=$(P100LP_DIR)/hints \
	  $(SYNTH) > $(P100LP_DIR)/synth.log 2>&1 || (tail -20 $(P100LP_DIR)/synth.log; false)
	@grep -E '^(cells|registers|area|worst slack)' $(P100LP_DIR)/synth.log

# ----------------------------------------------------------------------------
# layout stages
# ----------------------------------------------------------------------------
# The speed grade's stages and scripts, with the power recovery settings
# read after the speed grade's.
# $(1) stage, $(2) input, $(3) script, $(4) further inputs
define p100lp_stage
$(P100LP_DIR)/$(1).sum: $(2) $(3) $(4) $(P100LP_BASE) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(P100LP_DIR)/$(1).odb: $(P100LP_DIR)/$(1).sum
	DESIGN=xbf_part STAGE=$(1) STAGE_INPUT=$(2) RESULTS=$(P100LP_DIR) $(P100LP_ENV) \
	  $(PNR) $(3) > $(P100LP_DIR)/$(1).log 2>&1 || (tail -30 $(P100LP_DIR)/$(1).log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(P100LP_DIR)/$(1).log

$(P100LP_DIR)/$(1).def $(P100LP_DIR)/$(1).v: $(P100LP_DIR)/$(1).odb
endef

$(eval $(call p100lp_stage,1_floorplan,$(P100LP_DIR)/synth.v,flow/xbf_part/floorplan.tcl,flow/xbf_part/pdn.tcl flow/common/scan.tcl))
$(eval $(call p100lp_stage,2_place,$(P100LP_DIR)/1_floorplan.odb,flow/xbf_part/place.tcl,flow/common/scan.tcl))
$(eval $(call p100lp_stage,3_resize,$(P100LP_DIR)/2_place.odb,flow/common/resize.tcl,))
$(eval $(call p100lp_stage,4_detail,$(P100LP_DIR)/3_resize.odb,flow/common/detail.tcl,))
$(eval $(call p100lp_stage,5_clock,$(P100LP_DIR)/4_detail.odb,flow/common/clock.tcl,))
$(eval $(call p100lp_stage,6_groute,$(P100LP_DIR)/5_clock.odb,flow/common/global_route.tcl,$(PART_ROUTE)))
$(eval $(call p100lp_stage,7_route,$(P100LP_DIR)/6_groute.odb,flow/common/route.tcl,$(PART_ROUTE)))
$(eval $(call p100lp_stage,8_fill,$(P100LP_DIR)/7_route.odb,flow/common/fill.tcl,$(PART_ROUTE)))
$(eval $(call p100lp_stage,final,$(P100LP_DIR)/8_fill.odb,flow/common/finish.tcl,$(PART_ROUTE)))

P100LP_SPEFS = $(PART_CORNERS:%=$(P100LP_DIR)/final.%.spef)
$(P100LP_SPEFS): $(P100LP_DIR)/final.odb

# ----------------------------------------------------------------------------
# placed checks
# ----------------------------------------------------------------------------
$(P100LP_DIR)/2_place.checked: $(P100LP_DIR)/2_place.odb flow/common/checks.tcl $(P100LP_BASE)
	DESIGN=xbf_part STAGE=2_place STAGE_INPUT=$< RESULTS=$(P100LP_DIR) GRID_CHECK_OPTIONS="-floorplanning -fed_at_ports" \
	  $(P100LP_ENV) $(PNR) flow/common/checks.tcl > $(P100LP_DIR)/2_place.checks.log 2>&1 \
	  || (grep -A12 FAIL $(P100LP_DIR)/2_place.checks.log; tail -5 $(P100LP_DIR)/2_place.checks.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(P100LP_DIR)/2_place.checks.log
	@grep '^checks:' $(P100LP_DIR)/2_place.checks.log
	@touch $@

# equivalence of the placed netlist with the patched RTL
$(P100LP_DIR)/2_place.equiv: $(P100LP_DIR)/2_place.v $(P100LP_DIR)/synth.v tools/equiv.sh
	$(EQUIV_RUN) $(P100LP_DIR)/equiv.2_place xbf_part $< $(P100LP_DIR)/hints $(LIB_SLOW) $(P100LP_RTL_DIR)
	@touch $@

# The placed netlist against the 1.x RTL, whose output stage truncates, must
# fail with a proven difference.
part100lp-equiv-case: $(P100LP_DIR)/2_place.v tools/equiv.sh
	@status=0; \
	$(EQUIV_RUN) $(P100LP_DIR)/equiv_case xbf_part $< $(P100LP_DIR)/hints $(LIB_SLOW) rtl \
	  > $(P100LP_DIR)/equiv_case.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qx 'equiv: FAIL, not equivalent' $(P100LP_DIR)/equiv_case.log; then \
	  tail -20 $(P100LP_DIR)/equiv_case.log; \
	  echo "part100lp-equiv-case: FAIL, the 1.x RTL was not found to differ (exit $$status)"; \
	  exit 1; \
	fi; \
	echo "part100lp-equiv-case: the placed netlist fails against the 1.x RTL as it must"

# floorplan, pins, layers, scan chains and spares of the placed partition
$(P100LP_DIR)/2_place.layout_checked: $(P100LP_DIR)/2_place.def scripts/check_part_layout.tcl $(P100LP_BASE)
	CHECK_SETUP=flow/xbf_part/setup.tcl CHECK_DEF=$< $(P100LP_ENV) $(LAYOUT_CHECK) > $(P100LP_DIR)/2_place.layout_check.log 2>&1 \
	  || (grep -E 'FAIL|Error' $(P100LP_DIR)/2_place.layout_check.log; false)
	@grep '^check_part_layout' $(P100LP_DIR)/2_place.layout_check.log
	@touch $@

# ----------------------------------------------------------------------------
# final database, timing, paths, GDS and views
# ----------------------------------------------------------------------------
$(P100LP_DIR)/final.checked: $(P100LP_DIR)/final.def flow/common/final_checks.tcl $(P100LP_BASE)
	CHECK_SETUP=flow/xbf_part/setup.tcl CHECK_DEF=$< CHECK_RESULTS=$(P100LP_DIR) $(P100LP_ENV) \
	  $(FINAL_CHECK) > $(P100LP_DIR)/final.checks.log 2>&1 || (grep -E '^FAIL|Error' $(P100LP_DIR)/final.checks.log; false)
	@grep -E '^(PASS|final checks)' $(P100LP_DIR)/final.checks.log
	@touch $@

$(P100LP_DIR)/final.timing.%.rpt: $(P100LP_DIR)/final.odb $(P100LP_DIR)/final.%.spef flow/common/final_timing.tcl $(P100LP_BASE) $(PART_ROUTE)
	DESIGN=xbf_part STAGE=final_timing STAGE_INPUT=$< RESULTS=$(P100LP_DIR) CORNERS=$* $(P100LP_ENV) \
	  $(PNR) flow/common/final_timing.tcl > $(P100LP_DIR)/final.timing.$*.log 2>&1 || (tail -30 $(P100LP_DIR)/final.timing.$*.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(P100LP_DIR)/final.timing.$*.log
	@grep '^timing:' $(P100LP_DIR)/final.timing.$*.log

# ten worst setup paths at the slow corner and hold paths at the fast one
$(P100LP_DIR)/paths.%.txt: $(P100LP_DIR)/final.odb $(P100LP_SPEFS) flow/common/worst_paths.tcl $(P100LP_BASE) \
  constraints/xbf_part_100.func.sdc constraints/xbf_part_100.shift.sdc
	DESIGN=xbf_part STAGE_INPUT=$< RESULTS=$(P100LP_DIR) CORNER=$(word 1,$(subst ., ,$*)) MODE=$(word 2,$(subst ., ,$*)) \
	  MODE_SDC=constraints/xbf_part_100.$(word 2,$(subst ., ,$*)).sdc $(P100LP_ENV) \
	  $(PNR) flow/common/worst_paths.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
	@grep '^path:' $@.log | grep -E ' $(if $(filter slow.%,$*),setup,hold) ' > $@
	@cat $@

P100LP_PATHS = $(foreach mode,$(PATH_MODES),$(P100LP_DIR)/paths.slow.$(mode).txt $(P100LP_DIR)/paths.fast.$(mode).txt)

$(P100LP_DIR)/final.gds.sum: $(P100LP_DIR)/final.def flow/common/gds.py $(PLATFORM_DIR)/sky130hd.lyt $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(P100LP_DIR)/final.gds: $(P100LP_DIR)/final.gds.sum
	$(KLAYOUT) -zz -r flow/common/gds.py -rd def_file=$(P100LP_DIR)/final.def -rd lef_files="$(TECH_LEF) $(CELL_LEF)" \
	  -rd cell_gds=$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd top=xbf_part \
	  -rd out=$@ > $(P100LP_DIR)/final.gds.log 2>&1 || (tail -20 $(P100LP_DIR)/final.gds.log; false)
	@grep '^gds:' $(P100LP_DIR)/final.gds.log

doc/pictures/xbf_part_100_lp.png: $(P100LP_DIR)/final.gds flow/common/picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/common/picture.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/sky130hd.lyp \
	  -rd out=$@ > $(P100LP_DIR)/picture.log 2>&1 || (tail -20 $(P100LP_DIR)/picture.log; false)

# abstract and timing views for the top, each corner in a session of its own
$(P100LP_DIR)/views.sdc: $(P100LP_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(P100LP_DIR)/xbf_part.%.lib: $(P100LP_DIR)/final.odb $(P100LP_DIR)/final.%.spef $(P100LP_DIR)/views.sdc flow/common/block_views.tcl \
  $(P100LP_BASE)
	DESIGN=xbf_part STAGE_INPUT=$< RESULTS=$(P100LP_DIR) CORNER=$* VIEW_SDC=$(P100LP_DIR)/views.sdc $(P100LP_ENV) \
	  $(PNR) flow/common/block_views.tcl > $(P100LP_DIR)/views.$*.log 2>&1 || (tail -30 $(P100LP_DIR)/views.$*.log; false)

$(P100LP_DIR)/xbf_part.lef: $(P100LP_DIR)/xbf_part.slow.lib

# ----------------------------------------------------------------------------
# targets
# ----------------------------------------------------------------------------
.PHONY: part100lp-synth part100lp-place part100lp-resize part100lp-detail part100lp-clock part100lp-checks
.PHONY: part100lp-groute part100lp-route part100lp-final part100lp-timing part100lp-paths part100lp-gds
.PHONY: part100lp-views part100lp-picture part100lp part100lp-equiv part100lp-equiv-case part100lp-layout-check
part100lp-synth:   $(P100LP_DIR)/synth.v
part100lp-place:   $(P100LP_DIR)/2_place.odb
part100lp-resize:  $(P100LP_DIR)/3_resize.odb
part100lp-detail:  $(P100LP_DIR)/4_detail.odb
part100lp-clock:   $(P100LP_DIR)/5_clock.odb
part100lp-checks:  $(P100LP_DIR)/2_place.checked
part100lp-equiv:   $(P100LP_DIR)/2_place.equiv
part100lp-layout-check: $(P100LP_DIR)/2_place.layout_checked
part100lp-groute:  $(P100LP_DIR)/6_groute.odb
part100lp-route:   $(P100LP_DIR)/7_route.odb
part100lp-final:   $(P100LP_DIR)/final.odb $(P100LP_DIR)/final.checked
part100lp-timing:  $(PART_CORNERS:%=$(P100LP_DIR)/final.timing.%.rpt)
part100lp-paths:   $(P100LP_PATHS)
part100lp-gds:     $(P100LP_DIR)/final.gds
part100lp-views:   $(P100LP_DIR)/xbf_part.lef $(PART_CORNERS:%=$(P100LP_DIR)/xbf_part.%.lib)
part100lp-picture: doc/pictures/xbf_part_100_lp.png
part100lp:         part100lp-final part100lp-timing part100lp-paths part100lp-gds part100lp-views
