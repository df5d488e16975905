# ============================================================================
# Makefile : synthesis, layout and checks of cowbridge-xbf
# ============================================================================
BUILD_DIR ?= build

include tools/tools.mk

# ----------------------------------------------------------------------------
# kit
# ----------------------------------------------------------------------------
PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/sky130hd
TECH_LEF      = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF      = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
LIB_DIR       = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
LIB_SLOW      = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST      = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
LIB_TYPICAL   = $(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAM_DIR      = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS         = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
KIT_DIR       = $(BUILD_DIR)/kit

export PDK_ROOT FLOW_HOME PLATFORM_DIR TECH_LEF CELL_LEF LIB_SLOW LIB_FAST LIB_TYPICAL

RTL           = $(sort $(wildcard rtl/*.sv))
FLOW_BASE     = flow/common/open.tcl flow/common/close.tcl

STAMP         = scripts/stamp.sh
OPENROAD     ?= openroad
SIGNOFF      ?= signoff

.PHONY: all ci ci-flow clean-part sram-views FORCE
.DELETE_ON_ERROR:

all: part-detail

FORCE:

# ----------------------------------------------------------------------------
# run-time SRAM views
# ----------------------------------------------------------------------------
# The views' 0.04 ns limit on address and mask pins stops slew repair, so the
# flow reads copies without it and the SDC bounds those pins instead.
SRAM_LIBS = $(SRAMS:%=$(KIT_DIR)/%.lib)

$(KIT_DIR)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

sram-views: $(SRAM_LIBS)

# ----------------------------------------------------------------------------
# stages
# ----------------------------------------------------------------------------
# Each stage has a stamp of the contents of its inputs, which changes only
# when they do, so that a stage reruns only on a real change.

# synthesis: design, constraints, kept modules, macro views
define synthesis_stage
$(BUILD_DIR)/$(1)/synth.sum: $(RTL) $(2) $(4) tools/synth.tcl tools/tools.mk FORCE
	@STAMP_TEXT="$(3) $(4)" $(STAMP) $$@ $$(filter-out FORCE,$$^)

$(BUILD_DIR)/$(1)/synth.v: $(BUILD_DIR)/$(1)/synth.sum
	@mkdir -p $$(@D)
	SYNTH_TOP=$(1) SYNTH_RTL=rtl/$(1).sv SYNTH_LIBRARY=rtl SYNTH_SDC=$(2) SYNTH_KEEP="$(3)" \
	  SYNTH_LIBS="$(LIB_SLOW) $(4)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	  SYNTH_NETLIST=$$@ SYNTH_HINTS=$(BUILD_DIR)/$(1)/hints \
	  $(SYNTH) > $(BUILD_DIR)/$(1)/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/$(1)/synth.log; false)
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD_DIR)/$(1)/synth.log
endef

# layout: design, stage, input, script, further inputs
define layout_stage
$(BUILD_DIR)/$(1)/$(2).sum: $(3) $(4) $(5) $(FLOW_BASE) flow/$(1)/setup.tcl FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(BUILD_DIR)/$(1)/$(2).odb: $(BUILD_DIR)/$(1)/$(2).sum
	DESIGN=$(1) STAGE=$(2) STAGE_INPUT=$(3) RESULTS=$(BUILD_DIR)/$(1) \
	  $(PNR) $(4) > $(BUILD_DIR)/$(1)/$(2).log 2>&1 || (tail -30 $(BUILD_DIR)/$(1)/$(2).log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(BUILD_DIR)/$(1)/$(2).log

$(BUILD_DIR)/$(1)/$(2).def $(BUILD_DIR)/$(1)/$(2).v: $(BUILD_DIR)/$(1)/$(2).odb
endef

# checks of a placed stage: design, stage, options of the grid check
define stage_checks
$(BUILD_DIR)/$(1)/$(2).checked: $(BUILD_DIR)/$(1)/$(2).odb flow/common/checks.tcl $(FLOW_BASE)
	DESIGN=$(1) STAGE=$(2) STAGE_INPUT=$(BUILD_DIR)/$(1)/$(2).odb RESULTS=$(BUILD_DIR)/$(1) GRID_CHECK_OPTIONS="$(3)" \
	  $(PNR) flow/common/checks.tcl > $(BUILD_DIR)/$(1)/$(2).checks.log 2>&1 || (grep -A12 FAIL $(BUILD_DIR)/$(1)/$(2).checks.log; tail -5 $(BUILD_DIR)/$(1)/$(2).checks.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(BUILD_DIR)/$(1)/$(2).checks.log
	@grep '^checks:' $(BUILD_DIR)/$(1)/$(2).checks.log
	@touch $$@
endef

# ----------------------------------------------------------------------------
# partition
# ----------------------------------------------------------------------------
PART_DIR = $(BUILD_DIR)/xbf_part
PART_SDC = constraints/xbf_part.func.sdc

$(eval $(call synthesis_stage,xbf_part,$(PART_SDC),,))
$(eval $(call layout_stage,xbf_part,1_floorplan,$(PART_DIR)/synth.v,flow/xbf_part/floorplan.tcl,flow/xbf_part/pdn.tcl flow/common/scan.tcl $(PART_SDC)))
$(eval $(call layout_stage,xbf_part,2_place,$(PART_DIR)/1_floorplan.odb,flow/xbf_part/place.tcl,flow/common/scan.tcl $(PART_SDC)))
$(eval $(call layout_stage,xbf_part,3_resize,$(PART_DIR)/2_place.odb,flow/common/resize.tcl,$(PART_SDC)))
$(eval $(call layout_stage,xbf_part,4_detail,$(PART_DIR)/3_resize.odb,flow/common/detail.tcl,$(PART_SDC)))
$(eval $(call layout_stage,xbf_part,5_clock,$(PART_DIR)/4_detail.odb,flow/common/clock.tcl,$(PART_SDC)))
$(eval $(call stage_checks,xbf_part,2_place,-floorplanning -fed_at_ports))

.PHONY: part-synth part-floorplan part-place part-resize part-detail part-clock
part-synth:     $(PART_DIR)/synth.v
part-floorplan: $(PART_DIR)/1_floorplan.odb
part-place:     $(PART_DIR)/2_place.odb
part-resize:    $(PART_DIR)/3_resize.odb
part-detail:    $(PART_DIR)/4_detail.odb
part-clock:     $(PART_DIR)/5_clock.odb

# ----------------------------------------------------------------------------
# partition checks
# ----------------------------------------------------------------------------
# equivalence of the stitched netlist with the RTL
$(PART_DIR)/%.equiv: $(PART_DIR)/%.v $(PART_DIR)/synth.v tools/equiv.sh
	$(EQUIV_RUN) $(PART_DIR)/equiv.$* xbf_part $< $(PART_DIR)/hints $(LIB_SLOW) rtl
	@touch $@

# floorplan, pins, layers, scan chains and spares of the placed partition
LAYOUT_CHECK = $(OPENROAD) -no_init -no_splash -exit scripts/check_part_layout.tcl

$(PART_DIR)/%.layout_checked: $(PART_DIR)/%.def flow/xbf_part/setup.tcl scripts/check_part_layout.tcl
	CHECK_SETUP=flow/xbf_part/setup.tcl CHECK_DEF=$< $(LAYOUT_CHECK) > $(PART_DIR)/$*.layout_check.log 2>&1 \
	  || (grep -E 'FAIL|Error' $(PART_DIR)/$*.layout_check.log; false)
	@grep '^check_part_layout' $(PART_DIR)/$*.layout_check.log
	@touch $@

# The layout check must fail on a layout that misses its targets.
test-checks:
	@mkdir -p $(BUILD_DIR)/tests
	! CHECK_SETUP=tests/cases/part_layout_bad/setup.tcl CHECK_DEF=tests/cases/part_layout_bad/layout.def \
	  $(LAYOUT_CHECK) > $(BUILD_DIR)/tests/part_layout_bad.log 2>&1
	@grep -c '^FAIL' $(BUILD_DIR)/tests/part_layout_bad.log

# constraints and taps of the placed partition, before routing
part-early: $(PART_DIR)/2_place.def
	$(SIGNOFF) run signoff/xbf_part.toml --early $< --out $(SIGNOFF_OUT)/xbf_part.early

# ----------------------------------------------------------------------------
# partition routing, fill and final database
# ----------------------------------------------------------------------------
PART_ROUTE   = flow/xbf_part/route.tcl
PART_CORNERS = slow typical fast
KLAYOUT     ?= klayout

$(eval $(call layout_stage,xbf_part,6_groute,$(PART_DIR)/5_clock.odb,flow/common/global_route.tcl,$(PART_ROUTE) $(PART_SDC)))
$(eval $(call layout_stage,xbf_part,7_route,$(PART_DIR)/6_groute.odb,flow/common/route.tcl,$(PART_ROUTE) $(PART_SDC)))
$(eval $(call layout_stage,xbf_part,8_fill,$(PART_DIR)/7_route.odb,flow/common/fill.tcl,$(PART_ROUTE) $(PART_SDC)))
$(eval $(call layout_stage,xbf_part,final,$(PART_DIR)/8_fill.odb,flow/common/finish.tcl,$(PART_ROUTE) $(PART_SDC)))

PART_SPEFS = $(PART_CORNERS:%=$(PART_DIR)/final.%.spef)
$(PART_SPEFS): $(PART_DIR)/final.odb

# placement, supplies, antennas and routing rules of the final DEF
FINAL_CHECK = $(PNR) flow/common/final_checks.tcl

$(PART_DIR)/final.checked: $(PART_DIR)/final.def flow/common/final_checks.tcl flow/xbf_part/setup.tcl
	CHECK_SETUP=flow/xbf_part/setup.tcl CHECK_DEF=$< CHECK_RESULTS=$(PART_DIR) \
	  $(FINAL_CHECK) > $(PART_DIR)/final.checks.log 2>&1 || (grep -E '^FAIL|Error' $(PART_DIR)/final.checks.log; false)
	@grep -E '^(PASS|final checks)' $(PART_DIR)/final.checks.log
	@touch $@

# The final checks must fail on a layout with an unplaced cell, overlaps,
# open supplies and shorted wires.
test-final-checks:
	@mkdir -p $(BUILD_DIR)/tests/final_bad
	! CHECK_SETUP=tests/cases/final_bad/setup.tcl CHECK_DEF=tests/cases/final_bad/layout.def \
	  CHECK_RESULTS=$(BUILD_DIR)/tests/final_bad $(FINAL_CHECK) > $(BUILD_DIR)/tests/final_bad.log 2>&1
	@test $$(grep -c '^FAIL' $(BUILD_DIR)/tests/final_bad.log) -ge 6 || (tail -5 $(BUILD_DIR)/tests/final_bad.log; false)
	@echo "final checks: the failing case fails $$(grep -c '^FAIL' $(BUILD_DIR)/tests/final_bad.log) of its checks"

# timing of the functional mode, one corner a session
$(PART_DIR)/final.timing.%.rpt: $(PART_DIR)/final.odb $(PART_DIR)/final.%.spef flow/common/final_timing.tcl $(FLOW_BASE) flow/xbf_part/setup.tcl $(PART_ROUTE)
	DESIGN=xbf_part STAGE=final_timing STAGE_INPUT=$< RESULTS=$(PART_DIR) CORNERS=$* \
	  $(PNR) flow/common/final_timing.tcl > $(PART_DIR)/final.timing.$*.log 2>&1 || (tail -30 $(PART_DIR)/final.timing.$*.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(PART_DIR)/final.timing.$*.log
	@grep '^timing:' $(PART_DIR)/final.timing.$*.log

# ten worst setup paths at the slow corner and hold paths at the fast
# corner of a level and mode: level, corner, mode, further variables
define worst_paths
$(BUILD_DIR)/$(1)/paths.$(2).$(3).txt: $(BUILD_DIR)/$(1)/final.odb $(BUILD_DIR)/$(1)/final.$(2).spef flow/common/worst_paths.tcl constraints/$(1).$(3).sdc
	DESIGN=$(1) STAGE_INPUT=$$< RESULTS=$(BUILD_DIR)/$(1) CORNER=$(2) MODE=$(3) MODE_SDC=constraints/$(1).$(3).sdc $(4) \
	  $(PNR) flow/common/worst_paths.tcl > $$@.log 2>&1 || (tail -20 $$@.log; false)
	@grep '^path:' $$@.log | grep -E ' $(if $(filter slow,$(2)),setup,hold) ' > $$@
	@cat $$@
endef

PATH_MODES = func shift
$(foreach mode,$(PATH_MODES),$(foreach corner,slow fast,$(eval $(call worst_paths,xbf_part,$(corner),$(mode),))))

part-paths: $(foreach mode,$(PATH_MODES),$(PART_DIR)/paths.slow.$(mode).txt $(PART_DIR)/paths.fast.$(mode).txt)

.PHONY: part-paths

# GDS from the final DEF and the kit's cell layouts, the pin shapes on the
# drawing datatype too
PART_GDS_INPUTS = $(PART_DIR)/final.def flow/common/gds.py $(PLATFORM_DIR)/sky130hd.lyt $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds

$(PART_DIR)/final.gds.sum: $(PART_GDS_INPUTS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(PART_DIR)/final.gds: $(PART_DIR)/final.gds.sum
	$(KLAYOUT) -zz -r flow/common/gds.py -rd def_file=$(PART_DIR)/final.def -rd lef_files="$(TECH_LEF) $(CELL_LEF)" \
	  -rd cell_gds=$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd top=xbf_part \
	  -rd out=$@ > $(PART_DIR)/final.gds.log 2>&1 || (tail -20 $(PART_DIR)/final.gds.log; false)
	@grep '^gds:' $(PART_DIR)/final.gds.log

# committed picture of the routed partition
doc/pictures/xbf_part.png: $(PART_DIR)/final.gds flow/common/picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/common/picture.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/sky130hd.lyp \
	  -rd out=$@ > $(PART_DIR)/picture.log 2>&1 || (tail -20 $(PART_DIR)/picture.log; false)

# abstract and timing views for the top, each corner in a session of its own,
# from constraints without the driving cells of the slow library
PART_VIEW_SDC = $(PART_DIR)/views.sdc

$(PART_VIEW_SDC): $(PART_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(PART_DIR)/xbf_part.%.lib: $(PART_DIR)/final.odb $(PART_DIR)/final.%.spef $(PART_VIEW_SDC) flow/common/block_views.tcl flow/xbf_part/setup.tcl
	DESIGN=xbf_part STAGE_INPUT=$< RESULTS=$(PART_DIR) CORNER=$* VIEW_SDC=$(PART_VIEW_SDC) \
	  $(PNR) flow/common/block_views.tcl > $(PART_DIR)/views.$*.log 2>&1 || (tail -30 $(PART_DIR)/views.$*.log; false)

$(PART_DIR)/xbf_part.lef: $(PART_DIR)/xbf_part.slow.lib

part-views: $(PART_DIR)/xbf_part.lef $(PART_CORNERS:%=$(PART_DIR)/xbf_part.%.lib)

.PHONY: part-groute part-route part-fill part-final part-final-check part-timing part-gds part-picture part-views test-final-checks
part-groute:      $(PART_DIR)/6_groute.odb
part-route:       $(PART_DIR)/7_route.odb
part-fill:        $(PART_DIR)/8_fill.odb
part-final:       $(PART_DIR)/final.odb
part-final-check: $(PART_DIR)/final.checked
part-timing:      $(PART_CORNERS:%=$(PART_DIR)/final.timing.%.rpt)
part-gds:         $(PART_DIR)/final.gds
part-picture:     doc/pictures/xbf_part.png

# sign-off of the partition, whole or in groups (SIGNOFF_ONLY=slack,electrical)
PART_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/xbf_part

part-signoff: $(PART_DIR)/final.checked part-timing part-gds part-views
	$(SIGNOFF) run signoff/xbf_part.toml $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) --out $(PART_SIGNOFF_OUT) -j 8

.PHONY: part-signoff

.PHONY: part-checks part-equiv part-layout-check test-checks part-early
part-checks:       $(PART_DIR)/2_place.checked
part-equiv:        $(PART_DIR)/2_place.equiv
part-layout-check: $(PART_DIR)/2_place.layout_checked $(PART_DIR)/4_detail.layout_checked

-include flow/xbf_part/eco.mk

# ----------------------------------------------------------------------------
# top
# ----------------------------------------------------------------------------
-include flow/xbf_top/rules.mk

# ----------------------------------------------------------------------------
# own checks
# ----------------------------------------------------------------------------
include scripts/checks.mk
-include eco/eco.mk
-include scripts/mutants.mk
-include flow/xbf_top_metal/rules.mk
-include flow/xbf_top_rev/rules.mk
-include flow/xbf_top_metal/equiv.mk
-include flow/xbf_top_metal/trials.mk
-include rev/rev.mk
-include rev/tb.mk
-include flow/xbf_top_rev/release.mk
-include flow/xbf_top_rev/trial.mk
-include scripts/reset_stages.mk
-include speed/speed.mk
-include speed/tb.mk
-include flow/xbf_part_100/rules.mk
-include flow/xbf_top_100/rules.mk
-include speed/checks.mk
-include speed/release.mk
-include scripts/power.mk
-include lp/lp.mk
-include lp/tb.mk
-include flow/xbf_part_100_lp/rules.mk
-include flow/xbf_top_100_lp/rules.mk
-include lp/checks.mk
-include lp/release.mk
-include rev100/rev100.mk
-include rev100/tb.mk
-include flow/xbf_top_100_rev/rules.mk
-include rev100/checks.mk
-include rev100/release.mk
-include rev100/review.mk

# ----------------------------------------------------------------------------
# continuous integration
# ----------------------------------------------------------------------------
# CI checks the levels that the last release ships, the partition
# xbf_part_100_lp and the top xbf_top_100_rev. The steps run in five lanes
# side by side once the inputs that several of them read are built: the
# partition's flow and the top's early sign-off, the source groups of both
# levels, the lint and failing cases of the project's own checks, and the
# source groups of the older configurations in two lanes.
CI_CASES = test-checks test-final-checks check-cases test-part12 rev100-output-unit eco-test-checks check-cases-rev \
  speed-check-cases check-cases-100 check-cases-lp check-cases-power rev100-lint check-cases-reset-traffic \
  check-reset-traffic-rtl check-case-bench-phase review-beam-stage-cases
CI_LANES = "ci-flow part100lp-equiv-case ci-top-early" "ci-source-part ci-source-top" "$(CI_CASES)" \
  "$(CI_OLDER_FROZEN:%=ci-older-%)" "$(CI_OLDER_LATER:%=ci-older-%)"

ci:
	scripts/run_steps.sh --lanes $(BUILD_DIR)/ci-lanes ci-shared $(CI_LANES)

ci-shared: $(METAL_SRC)/applied $(SPEED_SRC)/applied $(LP_SRC)/applied $(REV100_SRC)/applied $(SRAM_LIBS) $(SRAM_LEFS)

.PHONY: ci ci-shared

# The shipped partition through global placement with its constraint, supply
# and macro checks, the equivalence of that netlist with its patched RTL, its
# floorplan check and the early sign-off on its DEF. The equivalence's
# failing case follows as a step of its own.
SIGNOFF_OUT = $(BUILD_DIR)/signoff-ci

ci-flow: part100lp-checks part100lp-equiv part100lp-layout-check
	$(SIGNOFF) run signoff/xbf_part_100_lp.toml --early $(P100LP_DIR)/2_place.def --out $(SIGNOFF_OUT)/xbf_part_100_lp.early

# The shipped top's constraints on its synthesized netlist, with the views of
# the partition laid out to the end.
ci-top-early: part100lp-views $(T100R_DIR)/synth.v $(T100R_PART_LEF)
	$(SIGNOFF) run signoff/xbf_top_100_rev.toml --early $(T100R_DIR)/synth.v --out $(SIGNOFF_OUT)/xbf_top_100_rev.early

# Sign-off groups that need only the sources, each level in a folder of its
# own because a run empties its folder.
SOURCE_GROUPS ?= lock,design,bench,coverage,mutants

ci-source-part:
	$(SIGNOFF) run signoff/xbf_part_100_lp.toml --only $(SOURCE_GROUPS) --out $(SIGNOFF_OUT)/xbf_part_100_lp

ci-source-top:
	$(SIGNOFF) run signoff/xbf_top_100_rev.toml --only $(SOURCE_GROUPS) --out $(SIGNOFF_OUT)/xbf_top_100_rev

# The older configurations' source groups: all five for the 1.x levels, and
# the lock, design and bench for the later ones.
CI_OLDER_FROZEN       = xbf_part xbf_top
CI_OLDER_LATER        = xbf_part_eco xbf_top_eco xbf_top_metal xbf_top_rev xbf_part_100 xbf_top_100 xbf_top_100_lp
OLDER_GROUPS          = lock,design,bench
OLDER_GROUPS_xbf_part = $(SOURCE_GROUPS)
OLDER_GROUPS_xbf_top  = $(SOURCE_GROUPS)

ci-older-%:
	$(SIGNOFF) run signoff/$*.toml --only $(or $(OLDER_GROUPS_$*),$(OLDER_GROUPS)) --out $(SIGNOFF_OUT)/$*

.PHONY: ci-flow ci-top-early ci-source-part ci-source-top

# The partition at 12 units, which the sign-off bench cannot set: the
# shipped partition with the model of the ECO's output stage, and the frozen
# partition with its own model. Arguments: target, folder, model, RTL.
define part12_test
$(1):
	@mkdir -p $(BUILD_DIR)/tests
	verilator --binary --timing -Wno-fatal --top-module xbf_part12_tb -Mdir $(2) -o sim \
	  $(3) tests/xbf_part12_tb.sv $(4) tb/models/*.v > $(2).build.log 2>&1 \
	  || (tail -20 $(2).build.log; false)
	$(2)/sim +seed=1 > $(2).seed1.log 2>&1
	$(2)/sim +seed=2 > $(2).seed2.log 2>&1
	grep -h -v '^- ' $(2).seed1.log $(2).seed2.log | grep -c '^BENCH PASS' | grep -qx 2 \
	  || (tail -5 $(2).seed*.log; false)
	@echo "xbf_part at 12 units: BENCH PASS on seeds 1 and 2 ($(1))"

.PHONY: $(1)
endef

$(eval $(call part12_test,test-part12,$(BUILD_DIR)/tests/xbf_part12,$(ECO_SRC)/model/xbf_model_pkg.sv,$(REV100_RTL)))
$(eval $(call part12_test,test-part12-frozen,$(BUILD_DIR)/tests/xbf_part12_frozen,model/xbf_model_pkg.sv,$(RTL)))

clean-part:
	rm -rf $(PART_DIR)

# ----------------------------------------------------------------------------
# sign-off of every level from a clean build
# ----------------------------------------------------------------------------
# The frozen database is built and signed off first, partition before top,
# because the top's level check reads the partition's passing run. The ECO
# databases follow from the frozen ones, the metal change from the ECO top,
# and the revision, laid out anew with the ECO partition, last. Each of the
# ten sign-off runs here is a release run, which adds the release bars to
# every check. The project's own checks follow the sign-off runs of each
# database, whose final netlists and parasitics they read, then the function
# checks of the metal change and of the revision, and the hand-off views of
# all four databases. The speed grade runs in the same order on its own
# databases, its top with the pins of the ECO top, and so does its
# power-recovered copy, followed by the top revision around that copy's
# partition. The three run as lanes side by side once the shared inputs are
# built.
TOP_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/xbf_top
SIGNOFF_BARS     = --release

signoff:
	rm -rf $(PART_DIR) $(TOP_DIR) $(BUILD_DIR)/xbf_part_eco $(BUILD_DIR)/xbf_top_eco $(BUILD_DIR)/xbf_top_metal \
	  $(BUILD_DIR)/xbf_top_rev $(BUILD_DIR)/eco $(BUILD_DIR)/rev $(BUILD_DIR)/kit $(BUILD_DIR)/signoff \
	  $(BUILD_DIR)/checks $(BUILD_DIR)/checks-eco $(BUILD_DIR)/checks-metal $(BUILD_DIR)/checks-rev $(BUILD_DIR)/handoff \
	  $(BUILD_DIR)/speed $(BUILD_DIR)/xbf_part_100 $(BUILD_DIR)/xbf_top_100 $(BUILD_DIR)/checks-100 \
	  $(BUILD_DIR)/lp $(BUILD_DIR)/xbf_part_100_lp $(BUILD_DIR)/xbf_top_100_lp $(BUILD_DIR)/checks-100-lp \
	  $(BUILD_DIR)/rev100 $(BUILD_DIR)/xbf_top_100_rev $(BUILD_DIR)/checks-rev100
	scripts/run_steps.sh --lanes $(BUILD_DIR)/lanes --after socket-lp signoff-shared "$(FROZEN_RELEASE_STEPS)" "$(SPEED_RELEASE_STEPS)" \
	  "$(LP_RELEASE_STEPS) $(REV100_RELEASE_STEPS)"

# What more than one lane reads: the patched sources, the SRAM views and the
# routed ECO top, whose pins the revision and both speed grade tops take.
signoff-shared: $(BUILD_DIR)/xbf_top_eco/final.def $(SPEED_SRC)/applied $(LP_SRC)/applied $(REV100_SRC)/applied \
  $(SRAM_LIBS) $(SRAM_LEFS)

FROZEN_RELEASE_STEPS = part-release top-release part-eco-release top-eco-release top-metal-release top-rev-release \
  checks checks-eco checks-metal checks-rev metal-function rev-function eco-unit test-part12-frozen handoff

top-signoff-run: top-signoff
	$(SIGNOFF) run signoff/xbf_top.toml --out $(TOP_SIGNOFF_OUT) -j 8

# release runs of the four configurations
part-release: $(PART_DIR)/final.checked part-timing part-gds part-views
	$(SIGNOFF) run signoff/xbf_part.toml $(SIGNOFF_BARS) --out $(PART_SIGNOFF_OUT) -j 8

top-release: top-signoff
	$(SIGNOFF) run signoff/xbf_top.toml $(SIGNOFF_BARS) --out $(TOP_SIGNOFF_OUT) -j 8

part-eco-release: part-eco-views $(PART_ECO_DIR)/final.gds signoff/xbf_part_eco.frozen.toml
	$(SIGNOFF) run signoff/xbf_part_eco.toml -D build=$(BUILD_DIR) -D frozen=$(FROZEN_PART_DIR) \
	  $(SIGNOFF_BARS) --out $(PART_ECO_SIGNOFF_OUT) -j 8

top-eco-release: top-eco-signoff
	$(SIGNOFF) run signoff/xbf_top_eco.toml $(SIGNOFF_BARS) --out $(TOP_ECO_SIGNOFF_OUT) -j 8

# the metal change's tests on its RTL and netlists, its equivalence and the
# electrical limits of its layout
metal-function: eco-metal-unit eco-metal-test-checks eco-metal-netlist-runs top-metal-equiv top-metal-equiv-case \
  top-metal-electrical

.PHONY: signoff signoff-shared top-signoff-run part-release top-release part-eco-release top-eco-release metal-function

# ----------------------------------------------------------------------------
# hand-off views
# ----------------------------------------------------------------------------
# GDS, LEF, Liberty for each corner, netlist, parasitics and constraints of
# both levels, and the whole design as one flat netlist, for the frozen and
# the ECO databases alike. The top's timing views are written like the
# partition's, one corner a session, each with the partition's view of that
# corner from the same database.
HANDOFF_DIR   = $(BUILD_DIR)/handoff
HANDOFF_MODES = func shift

# ECO databases, as their own rules name them
PART_ECO_DIR ?= $(BUILD_DIR)/xbf_part_eco
TOP_ECO_DIR  ?= $(BUILD_DIR)/xbf_top_eco

# files of one level: set, level, database folder
define handoff_level
HANDOFF_FILES.$(1) += $(HANDOFF_DIR)/$(1)/$(2)/$(2).gds $(HANDOFF_DIR)/$(1)/$(2)/$(2).lef $(HANDOFF_DIR)/$(1)/$(2)/$(2).v \
  $(PART_CORNERS:%=$(HANDOFF_DIR)/$(1)/$(2)/$(2).%.lib) $(PART_CORNERS:%=$(HANDOFF_DIR)/$(1)/$(2)/$(2).%.spef) \
  $(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(1)/$(2)/$(2).%.sdc)

$(HANDOFF_DIR)/$(1)/$(2)/$(2).gds: $(3)/final.gds
$(HANDOFF_DIR)/$(1)/$(2)/$(2).lef: $(3)/$(2).lef
$(HANDOFF_DIR)/$(1)/$(2)/$(2).v: $(3)/final.v
$(PART_CORNERS:%=$(HANDOFF_DIR)/$(1)/$(2)/$(2).%.lib): $(HANDOFF_DIR)/$(1)/$(2)/$(2).%.lib: $(3)/$(2).%.lib
$(PART_CORNERS:%=$(HANDOFF_DIR)/$(1)/$(2)/$(2).%.spef): $(HANDOFF_DIR)/$(1)/$(2)/$(2).%.spef: $(3)/final.%.spef
$(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(1)/$(2)/$(2).%.sdc): $(HANDOFF_DIR)/$(1)/$(2)/$(2).%.sdc: constraints/$(2).%.sdc
endef

# top views, flat netlist and files of one set: set, partition folder, top
# folder
define handoff_set
$(3)/views.sdc: $(TOP_SDC)
	@mkdir -p $$(@D)
	sed '/^set_driving_cell/d' $$< > $$@

# The views read the copy of the partition's abstract that the layout read.
$(3)/xbf_top.%.lib: $(3)/final.odb $(3)/final.%.spef $(3)/views.sdc $(2)/xbf_part.%.lib $(3)/views/xbf_part.lef \
  flow/common/block_views.tcl flow/xbf_top/setup.tcl
	DESIGN=xbf_top STAGE_INPUT=$$< RESULTS=$(3) CORNER=$$* VIEW_SDC=$(3)/views.sdc TOP_PART_VIEW_DIR=$(2) \
	  TOP_MACRO_LEFS="$(SRAM_LEFS) $(3)/views/xbf_part.lef" TOP_MACRO_LIBS="$(SRAM_LIBS) $(2)/xbf_part.$$*.lib" \
	  $(PNR) flow/common/block_views.tcl > $(3)/views.$$*.log 2>&1 || (tail -30 $(3)/views.$$*.log; false)

$(3)/xbf_top.lef: $(3)/xbf_top.slow.lib

# The partition's cells are read as black boxes of the kit's library, so
# that the flat netlist holds kit cells and SRAMs only.
$(HANDOFF_DIR)/$(1)/xbf_top_flat.v: $(3)/final.v $(2)/final.v
	@mkdir -p $$(@D)
	yosys -q -p "read_liberty -lib $(LIB_SLOW) $(SRAM_LIBS); read_verilog $(3)/final.v $(2)/final.v; \
	  hierarchy -top xbf_top; flatten; write_verilog -noattr $$@" > $(HANDOFF_DIR)/$(1)/flat.log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/$(1)/flat.log; false)

$(call handoff_level,$(1),xbf_part,$(2))
$(call handoff_level,$(1),xbf_top,$(3))

handoff-$(1): $$(HANDOFF_FILES.$(1)) $(HANDOFF_DIR)/$(1)/xbf_top_flat.v
	@find $(HANDOFF_DIR)/$(1) -type f ! -name '*.log' | sort
endef

# The metal change reads the ECO top's copy of the partition's abstract.
METAL_DIR ?= $(BUILD_DIR)/xbf_top_metal

$(METAL_DIR)/views/xbf_part.lef: $(TOP_ECO_DIR)/views/xbf_part.lef
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call handoff_set,frozen,$(PART_DIR),$(TOP_DIR)))
$(eval $(call handoff_set,eco,$(PART_ECO_DIR),$(TOP_ECO_DIR)))
$(eval $(call handoff_set,metal,$(PART_ECO_DIR),$(METAL_DIR)))

# The revision's top is new, with the ECO partition.
REV_DIR ?= $(BUILD_DIR)/xbf_top_rev

$(eval $(call handoff_set,rev,$(PART_ECO_DIR),$(REV_DIR)))

# Every file of a level is a copy of its one prerequisite.
$(HANDOFF_FILES.frozen) $(HANDOFF_FILES.eco) $(HANDOFF_FILES.metal) $(HANDOFF_FILES.rev):
	@mkdir -p $(@D)
	cp $< $@

handoff: handoff-frozen handoff-eco handoff-metal handoff-rev

.PHONY: handoff handoff-frozen handoff-eco handoff-metal handoff-rev
