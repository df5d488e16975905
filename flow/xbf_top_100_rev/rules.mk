# ============================================================================
# rules.mk : top revision of the speed grade
# ============================================================================
T100R_DIR        = $(BUILD_DIR)/xbf_top_100_rev
T100R_SETTINGS   = flow/xbf_top_100_rev/settings.tcl
T100R_SDC        = constraints/xbf_top_100.func.sdc
T100R_PART_DIR  ?= $(P100LP_DIR)
T100R_PART_LEF   = $(T100R_DIR)/views/xbf_part.lef
T100R_PART_VIEWS = $(PART_CORNERS:%=$(T100R_PART_DIR)/xbf_part.%.lib)
T100R_LEFS       = $(SRAM_LEFS) $(T100R_PART_LEF)
T100R_VIEWS      = $(T100R_SDC) $(T100R_LEFS) $(SRAM_LIBS) $(T100R_PART_DIR)/xbf_part.slow.lib
T100R_LATE       = $(T100R_VIEWS) $(T100R_PART_VIEWS) flow/xbf_top/open.tcl flow/xbf_top/arrival.tcl
T100R_ROUTE      = flow/xbf_top_100_rev/route.tcl
T100R_BASE       = $(FLOW_BASE) flow/xbf_top/setup.tcl $(REV_SETTINGS) flow/xbf_top_100/settings.tcl $(T100LP_SETTINGS) $(T100R_SETTINGS) \
  flow/xbf_top_100/flow.sdc flow/xbf_top_100_rev/flow.sdc flow/xbf_top_100/route.tcl $(T100LP_ROUTE) $(T100R_ROUTE)
T100R_ENV        = FLOW_SETTINGS=$(T100R_SETTINGS) FLOW_ROUTE_SETTINGS=$(T100R_ROUTE) TOP_MACRO_LEFS="$(T100R_LEFS)" \
  TOP_PART_VIEW_DIR=$(T100R_PART_DIR) TOP_SRAM_LIBS="$(SRAM_LIBS)"

# patched sources of the revision, made by rev100/rev100.mk
T100R_SYNTH_RTL  = $(REV100_SRC)/rtl

# The register block's write registers keep their enable multiplexers. The
# revision's synthesis gave them three clock gates on axi_clk, enabled
# straight from s_axi_wvalid, and the gate-level runs in Verilator then
# read every register one write late.
T100R_GATE_EXCEPT = u_regs.*

$(T100R_PART_LEF): $(T100R_PART_DIR)/xbf_part.lef flow/xbf_top/gate_area.awk
	@mkdir -p $(@D)
	awk -v area=0.06 -f flow/xbf_top/gate_area.awk $< > $@

# ----------------------------------------------------------------------------
# synthesis
# ----------------------------------------------------------------------------
$(T100R_DIR)/synth.sum: $(REV100_SRC)/applied $(T100R_SDC) $(SRAM_LIBS) \
  tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D)
	@STAMP_TEXT="$(T100R_SYNTH_RTL) except $(T100R_GATE_EXCEPT) $$(cat $(T100R_SYNTH_RTL)/*.sv | sha256sum)" $(STAMP) $@ $(filter-out FORCE,$^)

$(T100R_DIR)/synth.v: $(T100R_DIR)/synth.sum
	@mkdir -p $(@D)
	SYNTH_TOP=xbf_top SYNTH_RTL=$(T100R_SYNTH_RTL)/xbf_top.sv SYNTH_LIBRARY=$(T100R_SYNTH_RTL) SYNTH_SDC=$(T100R_SDC) SYNTH_KEEP= SYNTH_GATE_EXCEPT="$(T100R_GATE_EXCEPT)" \
	  SYNTH_BLACKBOXES=xbf_part SYNTH_LIBS="$(LIB_SLOW) $(SRAM_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	  SYNTH_NETLIST=$@ SYNTH_HINTS=$(T100R_DIR)/hints \
	  $(SYNTH) > $(T100R_DIR)/synth.log 2>&1 || (tail -20 $(T100R_DIR)/synth.log; false)
	@grep -E '^(cells|registers|area|worst slack)' $(T100R_DIR)/synth.log

# ----------------------------------------------------------------------------
# layout stages
# ----------------------------------------------------------------------------
# The speed grade's stages and scripts around the power-recovered
# partition, with the revision's settings read after the power-recovered
# grade's.
# $(1) stage, $(2) input, $(3) script, $(4) further inputs
define t100r_stage
$(T100R_DIR)/$(1).sum: $(2) $(3) $(4) $(T100R_BASE) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(T100R_DIR)/$(1).odb: $(T100R_DIR)/$(1).sum
	DESIGN=xbf_top STAGE=$(1) STAGE_INPUT=$(2) RESULTS=$(T100R_DIR) $(T100R_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(T100R_PART_DIR)/xbf_part.slow.lib" \
	  $(PNR) $(3) > $(T100R_DIR)/$(1).log 2>&1 || (tail -30 $(T100R_DIR)/$(1).log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(T100R_DIR)/$(1).log

$(T100R_DIR)/$(1).def $(T100R_DIR)/$(1).v: $(T100R_DIR)/$(1).odb
endef

# The pins are those of the routed 1.1 ECO top, as for the speed grade.
T100R_PIN_SOURCE ?= $(BUILD_DIR)/xbf_top_eco/final.def
T100R_PINS       ?= flow/xbf_top_rev/pins.tcl
T100R_PLACE       = flow/xbf_top_rev/place.tcl

$(eval $(call t100r_stage,1_floorplan,$(T100R_DIR)/synth.v,flow/xbf_top/floorplan.tcl,flow/common/scan.tcl $(T100R_VIEWS)))
$(eval $(call t100r_stage,2_grid,$(T100R_DIR)/1_floorplan.odb,flow/xbf_top/grid.tcl,$(T100R_VIEWS)))
$(eval $(call t100r_stage,3_pins,$(T100R_DIR)/2_grid.odb,$(T100R_PINS),$(T100R_VIEWS) $(T100R_PIN_SOURCE)))
$(eval $(call t100r_stage,4_place,$(T100R_DIR)/3_pins.odb,$(T100R_PLACE),flow/common/scan.tcl flow/xbf_top/scan_domains.tcl \
  flow/xbf_top/spares.tcl $(T100R_VIEWS)))
$(eval $(call t100r_stage,4_bypass,$(T100R_DIR)/4_place.odb,flow/xbf_top_100/bypass.tcl,$(T100R_VIEWS)))
$(eval $(call t100r_stage,5_resize,$(T100R_DIR)/4_bypass.odb,flow/xbf_top_100_rev/resize.tcl,$(T100R_VIEWS)))
$(eval $(call t100r_stage,6_detail,$(T100R_DIR)/5_resize.odb,flow/common/detail.tcl,$(T100R_VIEWS)))
$(eval $(call t100r_stage,6_spares,$(T100R_DIR)/6_detail.odb,flow/xbf_top_100/spares.tcl,$(T100R_VIEWS)))
$(eval $(call t100r_stage,7_clock,$(T100R_DIR)/6_spares.odb,flow/xbf_top/clock.tcl,$(T100R_LATE)))
$(eval $(call t100r_stage,8_global,$(T100R_DIR)/7_clock.odb,flow/xbf_top/global.tcl,$(T100R_LATE) $(TOP_ROUTE)))
$(eval $(call t100r_stage,9_route,$(T100R_DIR)/8_global.odb,flow/common/route.tcl,$(T100R_VIEWS) $(TOP_ROUTE)))
$(eval $(call t100r_stage,10_repair,$(T100R_DIR)/9_route.odb,flow/xbf_top/repair.tcl,$(T100R_LATE) $(TOP_ROUTE)))
$(eval $(call t100r_stage,10_hold,$(T100R_DIR)/10_repair.odb,flow/xbf_top_rev/hold.tcl,$(T100R_LATE) $(TOP_ROUTE)))
$(eval $(call t100r_stage,10_inputs,$(T100R_DIR)/10_hold.odb,flow/xbf_top_100_rev/macro_inputs.tcl,$(T100R_DIR)/10_hold.pins \
  $(T100R_VIEWS) $(TOP_ROUTE)))
$(eval $(call t100r_stage,11_holes,$(T100R_DIR)/10_inputs.odb,flow/xbf_top_rev/holes.tcl,$(T100R_DIR)/10_inputs.holes $(T100R_VIEWS)))
$(eval $(call t100r_stage,12_fill,$(T100R_DIR)/11_holes.odb,flow/common/fill.tcl,$(T100R_VIEWS) $(TOP_ROUTE)))
$(eval $(call t100r_stage,final,$(T100R_DIR)/12_fill.odb,flow/common/finish.tcl,$(T100R_VIEWS) $(TOP_ROUTE)))
$(T100R_DIR)/3_pins.odb: export PIN_SOURCE_DEF = $(T100R_PIN_SOURCE)
$(T100R_DIR)/10_inputs.odb: export MACRO_INPUT_PINS = $(T100R_DIR)/10_hold.pins
$(T100R_DIR)/11_holes.odb: export HOLES = $(T100R_DIR)/10_inputs.holes
$(T100R_DIR)/spares.txt: $(T100R_DIR)/4_place.odb

# macro inputs over 85% of their antenna limit in either checker, the
# flow's or sign-off's, which the next stage drives from a buffer beside the
# pin
$(T100R_DIR)/10_hold.pins: $(T100R_DIR)/10_hold.def flow/xbf_top_100/antenna_ratios.tcl scripts/antenna_macro_pins.py \
  scripts/antenna_ratios.py $(T100R_LEFS)
	RATIO_LEFS="$(T100R_LEFS)" RATIO_DEF=$< RATIO_REPORT=$@.flow.rpt \
	  $(PNR) flow/xbf_top_100/antenna_ratios.tcl > $@.flow.log 2>&1 || (tail -20 $@.flow.log; false)
	RATIO_LEFS="$(T100R_LEFS)" RATIO_DEF=$< RATIO_REPORT=$@.signoff.rpt \
	  $(OPENROAD) -exit -no_init -no_splash -threads 8 flow/xbf_top_100/antenna_ratios.tcl > $@.signoff.log 2>&1 \
	  || (tail -20 $@.signoff.log; false)
	python3 scripts/antenna_macro_pins.py $@.flow.rpt $@.signoff.rpt --macros xbf_part $(SRAMS) --share 0.85 > $@.tmp
	@mv $@.tmp $@
	@cat $@

# holes in the routed metal that the deck's hole area rules would flag
$(T100R_DIR)/10_inputs.holes: $(T100R_DIR)/10_inputs.def flow/xbf_top/holes.py $(PLATFORM_DIR)/sky130hd.lyt $(T100R_LEFS)
	$(KLAYOUT) -zz -r flow/xbf_top/holes.py -rd def_file=$< -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(T100R_LEFS)" \
	  -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd top=xbf_top -rd out=$@.tmp > $@.log 2>&1 || (tail -20 $@.log; false)
	@grep '^holes:' $@.log
	@mv $@.tmp $@

# ----------------------------------------------------------------------------
# placed checks and report
# ----------------------------------------------------------------------------
$(T100R_DIR)/6_detail.checked: $(T100R_DIR)/6_detail.odb flow/common/checks.tcl $(T100R_BASE)
	DESIGN=xbf_top STAGE=6_detail STAGE_INPUT=$< RESULTS=$(T100R_DIR) GRID_CHECK_OPTIONS= $(T100R_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(T100R_PART_DIR)/xbf_part.slow.lib" \
	  $(PNR) flow/common/checks.tcl > $(T100R_DIR)/6_detail.checks.log 2>&1 \
	  || (grep -A12 FAIL $(T100R_DIR)/6_detail.checks.log; tail -5 $(T100R_DIR)/6_detail.checks.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(T100R_DIR)/6_detail.checks.log
	@grep '^checks:' $(T100R_DIR)/6_detail.checks.log
	@touch $@

# utilization and a trial route of the placed top
$(T100R_DIR)/6_detail.report: $(T100R_DIR)/6_detail.odb flow/xbf_top/report.tcl $(T100R_BASE)
	DESIGN=xbf_top STAGE=6_detail STAGE_INPUT=$< RESULTS=$(T100R_DIR) $(T100R_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(T100R_PART_DIR)/xbf_part.slow.lib" \
	  $(PNR) flow/xbf_top/report.tcl > $@.log 2>&1 || (tail -30 $@.log; false)
	@grep -E '^placement:|GRT-0096|GRT-9011' $@.log
	@touch $@

# ----------------------------------------------------------------------------
# final database, timing, paths and GDS
# ----------------------------------------------------------------------------
T100R_SPEFS = $(TOP_CORNERS:%=$(T100R_DIR)/final.%.spef)
$(T100R_SPEFS): $(T100R_DIR)/final.odb

$(T100R_DIR)/final.checked: $(T100R_DIR)/final.odb flow/common/final_checks.tcl flow/xbf_top/setup.tcl \
  flow/xbf_top_100/settings.tcl $(T100R_SETTINGS)
	CHECK_SETUP=flow/xbf_top/setup.tcl CHECK_DEF=$(T100R_DIR)/final.def CHECK_RESULTS=$(T100R_DIR) $(T100R_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(T100R_PART_DIR)/xbf_part.slow.lib" \
	  $(FINAL_CHECK) > $(T100R_DIR)/final.checks.log 2>&1 || (grep -E '^FAIL|Error' $(T100R_DIR)/final.checks.log; false)
	@grep -E '^(PASS|final checks)' $(T100R_DIR)/final.checks.log
	@touch $@

# one corner's timing with that corner's partition view
$(T100R_DIR)/final.timing.%.rpt: $(T100R_DIR)/final.odb $(T100R_DIR)/final.%.spef $(T100R_PART_DIR)/xbf_part.%.lib \
  flow/common/final_timing.tcl $(T100R_BASE) $(TOP_ROUTE)
	DESIGN=xbf_top STAGE=final_timing STAGE_INPUT=$< RESULTS=$(T100R_DIR) CORNERS=$* $(T100R_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(T100R_PART_DIR)/xbf_part.$*.lib" \
	  $(PNR) flow/common/final_timing.tcl > $(T100R_DIR)/final.timing.$*.log 2>&1 || (tail -30 $(T100R_DIR)/final.timing.$*.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(T100R_DIR)/final.timing.$*.log
	@grep '^timing:' $(T100R_DIR)/final.timing.$*.log

# ten worst setup paths at the slow corner and hold paths at the fast one
$(T100R_DIR)/paths.%.txt: $(T100R_DIR)/final.odb $(T100R_SPEFS) flow/common/worst_paths.tcl $(T100R_BASE) \
  constraints/xbf_top_100.func.sdc constraints/xbf_top_100.shift.sdc
	DESIGN=xbf_top STAGE_INPUT=$< RESULTS=$(T100R_DIR) CORNER=$(word 1,$(subst ., ,$*)) MODE=$(word 2,$(subst ., ,$*)) \
	  MODE_SDC=constraints/xbf_top_100.$(word 2,$(subst ., ,$*)).sdc $(T100R_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(T100R_PART_DIR)/xbf_part.$(word 1,$(subst ., ,$*)).lib" \
	  $(PNR) flow/common/worst_paths.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
	@grep '^path:' $@.log | grep -E ' $(if $(filter slow.%,$*),setup,hold) ' > $@
	@cat $@

T100R_PATHS = $(foreach mode,$(PATH_MODES),$(T100R_DIR)/paths.slow.$(mode).txt $(T100R_DIR)/paths.fast.$(mode).txt)

T100R_CELL_GDS = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds) $(T100R_PART_DIR)/final.gds

$(T100R_DIR)/final.gds.sum: $(T100R_DIR)/final.def flow/xbf_top/gds.py $(PLATFORM_DIR)/sky130hd.lyt $(T100R_CELL_GDS) \
  $(T100R_LEFS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(T100R_DIR)/final.gds: $(T100R_DIR)/final.gds.sum
	$(KLAYOUT) -zz -r flow/xbf_top/gds.py -rd def_file=$(T100R_DIR)/final.def \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(T100R_LEFS)" -rd cell_gds="$(T100R_CELL_GDS)" \
	  -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd top=xbf_top -rd blocks=xbf_part \
	  -rd out=$@ > $(T100R_DIR)/final.gds.log 2>&1 || (tail -20 $(T100R_DIR)/final.gds.log; false)
	@grep '^gds:' $(T100R_DIR)/final.gds.log

doc/pictures/xbf_top_100_rev.png: $(T100R_DIR)/final.gds flow/xbf_top/picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/xbf_top/picture.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/sky130hd.lyp \
	  -rd out=$@ > $(T100R_DIR)/picture.log 2>&1 || (tail -20 $(T100R_DIR)/picture.log; false)

# ----------------------------------------------------------------------------
# flow and sign-off extraction
# ----------------------------------------------------------------------------
# The speed top's comparison of slews and antenna ratios, on this top and
# the sign-off run named by T100R_CORRELATE_RUN.
T100R_CORRELATE_RUN ?= $(BUILD_DIR)/signoff/xbf_top_100_rev

$(T100R_DIR)/correlate.txt: $(T100R_DIR)/final.odb $(T100R_DIR)/final.slow.spef flow/xbf_top_100/correlate.tcl \
  $(T100R_BASE) FORCE
	DESIGN=xbf_top STAGE=correlate STAGE_INPUT=$< RESULTS=$(T100R_DIR) CORNERS=slow $(T100R_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(T100R_PART_DIR)/xbf_part.slow.lib" \
	  CORRELATE_SETS="flow $(T100R_DIR)/final.slow.spef signoff $(T100R_CORRELATE_RUN)/parasitics/ss_100C_1v60.spef \
	  cuts $(T100R_DIR)/correlate.cuts.spef" CORRELATE_OUT=$@ \
	  $(PNR) flow/xbf_top_100/correlate.tcl > $(T100R_DIR)/correlate.log 2>&1 || (tail -20 $(T100R_DIR)/correlate.log; false)
	@grep '^correlate:' $(T100R_DIR)/correlate.log

T100R_RATIO_ENV = RATIO_LEFS="$(T100R_LEFS)" RATIO_DEF=$(T100R_DIR)/final.def

$(T100R_DIR)/antenna_ratios.txt: $(T100R_DIR)/final.def flow/xbf_top_100/antenna_ratios.tcl scripts/antenna_ratios.py
	$(T100R_RATIO_ENV) RATIO_REPORT=$(T100R_DIR)/ratios.flow.rpt \
	  $(PNR) flow/xbf_top_100/antenna_ratios.tcl > $(T100R_DIR)/ratios.flow.log 2>&1 \
	  || (tail -20 $(T100R_DIR)/ratios.flow.log; false)
	$(T100R_RATIO_ENV) RATIO_REPORT=$(T100R_DIR)/ratios.signoff.rpt \
	  $(OPENROAD) -exit -no_init -no_splash -threads 8 flow/xbf_top_100/antenna_ratios.tcl > $(T100R_DIR)/ratios.signoff.log 2>&1 \
	  || (tail -20 $(T100R_DIR)/ratios.signoff.log; false)
	python3 scripts/antenna_ratios.py $(T100R_DIR)/ratios.flow.rpt $(T100R_DIR)/ratios.signoff.rpt --macros xbf_part $(SRAMS) > $@.tmp
	@mv $@.tmp $@
	@cat $@

# ----------------------------------------------------------------------------
# targets
# ----------------------------------------------------------------------------
.PHONY: top100rev-synth top100rev-place top100rev-detail top100rev-checks top100rev-report top100rev-global top100rev-route
.PHONY: top100rev-final top100rev-timing top100rev-paths top100rev-gds top100rev-picture top100rev-correlate top100rev
top100rev-synth:   $(T100R_DIR)/synth.v
top100rev-place:   $(T100R_DIR)/4_place.odb
top100rev-detail:  $(T100R_DIR)/6_detail.odb
top100rev-checks:  $(T100R_DIR)/6_detail.checked
top100rev-report:  $(T100R_DIR)/6_detail.report
top100rev-global:  $(T100R_DIR)/8_global.odb
top100rev-route:   $(T100R_DIR)/9_route.odb
top100rev-final:   $(T100R_DIR)/final.odb $(T100R_DIR)/final.checked
top100rev-timing:  $(TOP_CORNERS:%=$(T100R_DIR)/final.timing.%.rpt)
top100rev-paths:   $(T100R_PATHS)
top100rev-gds:     $(T100R_DIR)/final.gds
top100rev-picture: doc/pictures/xbf_top_100_rev.png
top100rev:         top100rev-final top100rev-timing top100rev-paths top100rev-gds

top100rev-correlate: $(T100R_DIR)/correlate.txt $(T100R_DIR)/antenna_ratios.txt
	python3 scripts/slew_correlation.py $(T100R_DIR)/correlate.txt

# ----------------------------------------------------------------------------
# placement repair, before and after the revision
# ----------------------------------------------------------------------------
# The failing paths that the placement's setup repair meets, by start point,
# and the repair's buffers and the cells as placed, on the power-recovered
# top (before) and on the revision (after). Limits: entry slack -0.10 ns,
# 1,000 setup repair buffers, 86,000 cells as placed in both levels.
REPAIR_ENTRY_SLACK   = -0.10
REPAIR_SETUP_BUFFERS = 1000
REPAIR_CELLS         = 86000

# $(1) name, $(2) layout folder, $(3) layout environment, $(4) "-" where a
# miss of the limits is only reported
define repair_census
$(2)/repair_entry.rpt: $(2)/4_bypass.odb flow/common/repair_entry.tcl
	DESIGN=xbf_top STAGE=repair_entry STAGE_INPUT=$$< RESULTS=$(2) $(3) \
	  TOP_MACRO_LIBS="$$(SRAM_LIBS) $$(P100LP_DIR)/xbf_part.slow.lib" REPAIR_PATHS=$$@.tmp \
	  $$(PNR) flow/common/repair_entry.tcl > $(2)/repair_entry.log 2>&1 || (tail -20 $(2)/repair_entry.log; false)
	@mv $$@.tmp $$@

repair-census-$(1): $(2)/repair_entry.rpt $(2)/5_resize.def $(2)/final.def scripts/repair_paths.py scripts/repair_census.py
	$(4)python3 scripts/repair_paths.py $(2)/repair_entry.rpt --limit-slack $$(REPAIR_ENTRY_SLACK)
	$(4)python3 scripts/repair_census.py --stage $(2)/5_resize.def --final $(2)/final.def \
	  --partition $$(P100LP_DIR)/final.def --lefs $$(CELL_LEF) $$(SRAM_LEFS) $(2)/views/xbf_part.lef \
	  --setup-limit $$(REPAIR_SETUP_BUFFERS) --cell-limit $$(REPAIR_CELLS)

.PHONY: repair-census-$(1)
endef

$(eval $(call repair_census,lp,$(T100LP_DIR),$(T100LP_ENV),-))
$(eval $(call repair_census,rev,$(T100R_DIR),$(T100R_ENV),))
