# ============================================================================
# release.mk : release runs and hand-off views of the speed grade's top revision
# ============================================================================

# ----------------------------------------------------------------------------
# release run
# ----------------------------------------------------------------------------
# The top's level check reads the power-recovered partition's release run,
# which part100lp-release writes before this one.
.PHONY: top100rev-release

top100rev-release: top100rev top100rev-gds $(T100R_PART_LEF)
	$(SIGNOFF) run signoff/xbf_top_100_rev.toml $(SIGNOFF_BARS) --out $(REV100_TOP_SIGNOFF_OUT) -j 8

# ----------------------------------------------------------------------------
# hand-off views
# ----------------------------------------------------------------------------
# The speed grade's set of files, from the revision's top and the
# power-recovered grade's partition. The folder
# and modes are set before the rules below are read, which expand them at
# once.
REV100_HANDOFF       = $(BUILD_DIR)/handoff/rev100
REV100_HANDOFF_MODES = func shift

$(T100R_DIR)/views.sdc: constraints/xbf_top_100.func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(T100R_DIR)/xbf_top.%.lib: $(T100R_DIR)/final.odb $(T100R_DIR)/final.%.spef $(T100R_DIR)/views.sdc \
  $(T100R_PART_DIR)/xbf_part.%.lib $(T100R_PART_LEF) flow/common/block_views.tcl flow/xbf_top/setup.tcl \
  flow/xbf_top_100/settings.tcl $(T100LP_SETTINGS) $(T100R_SETTINGS)
	DESIGN=xbf_top STAGE_INPUT=$< RESULTS=$(T100R_DIR) CORNER=$* VIEW_SDC=$(T100R_DIR)/views.sdc $(T100R_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(T100R_PART_DIR)/xbf_part.$*.lib" \
	  $(PNR) flow/common/block_views.tcl > $(T100R_DIR)/views.$*.log 2>&1 || (tail -30 $(T100R_DIR)/views.$*.log; false)

$(T100R_DIR)/xbf_top.lef: $(T100R_DIR)/xbf_top.slow.lib

# files of one level: level, database folder, constraint name
define rev100_handoff_level
REV100_HANDOFF_FILES += $(REV100_HANDOFF)/$(1)/$(1).gds $(REV100_HANDOFF)/$(1)/$(1).lef $(REV100_HANDOFF)/$(1)/$(1).v \
  $(PART_CORNERS:%=$(REV100_HANDOFF)/$(1)/$(1).%.lib) $(PART_CORNERS:%=$(REV100_HANDOFF)/$(1)/$(1).%.spef) \
  $(REV100_HANDOFF_MODES:%=$(REV100_HANDOFF)/$(1)/$(1).%.sdc)

$(REV100_HANDOFF)/$(1)/$(1).gds: $(2)/final.gds
$(REV100_HANDOFF)/$(1)/$(1).lef: $(2)/$(1).lef
$(REV100_HANDOFF)/$(1)/$(1).v: $(2)/final.v
$(PART_CORNERS:%=$(REV100_HANDOFF)/$(1)/$(1).%.lib): $(REV100_HANDOFF)/$(1)/$(1).%.lib: $(2)/$(1).%.lib
$(PART_CORNERS:%=$(REV100_HANDOFF)/$(1)/$(1).%.spef): $(REV100_HANDOFF)/$(1)/$(1).%.spef: $(2)/final.%.spef
$(REV100_HANDOFF_MODES:%=$(REV100_HANDOFF)/$(1)/$(1).%.sdc): $(REV100_HANDOFF)/$(1)/$(1).%.sdc: constraints/$(3).%.sdc
endef

$(eval $(call rev100_handoff_level,xbf_part,$(P100LP_DIR),xbf_part_100))
$(eval $(call rev100_handoff_level,xbf_top,$(T100R_DIR),xbf_top_100))

$(REV100_HANDOFF_FILES):
	@mkdir -p $(@D)
	cp $< $@

# The partition's cells are read as black boxes of the kit's library, so
# that the flat netlist holds kit cells and SRAMs only.
$(REV100_HANDOFF)/xbf_top_flat.v: $(T100R_DIR)/final.v $(P100LP_DIR)/final.v
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -lib $(LIB_SLOW) $(SRAM_LIBS); read_verilog $(T100R_DIR)/final.v $(P100LP_DIR)/final.v; \
	  hierarchy -top xbf_top; flatten; write_verilog -noattr $@" > $(REV100_HANDOFF)/flat.log 2>&1 \
	  || (tail -20 $(REV100_HANDOFF)/flat.log; false)

.PHONY: handoff-rev100

handoff-rev100: $(REV100_HANDOFF_FILES) $(REV100_HANDOFF)/xbf_top_flat.v
	@find $(REV100_HANDOFF) -type f ! -name '*.log' | sort
	@echo "handoff-rev100: $$(find $(REV100_HANDOFF) -type f ! -name '*.log' | wc -l) files"

# ----------------------------------------------------------------------------
# release of the top revision
# ----------------------------------------------------------------------------
# After the power-recovered grade's steps, whose partition release run the
# top's level check reads: the top's release run, the own checks, the
# function checks, the mutant proof, the bench phase case, the known
# core-reset failure in the four-state simulator on 3.1's and the revision's
# RTL, the failing case of the reset check, the beam stage bench with its
# failing cases, and the views.
REV100_RELEASE_STEPS = top100rev-release checks-100-rev rev100-function mutant-slice-channel-rev100 check-case-bench-phase \
  check-reset-core-fourstate-lp check-reset-core-fourstate check-cases-reset-traffic review-beam-stage review-beam-stage-cases \
  handoff-rev100

# ----------------------------------------------------------------------------
# mutant proof
# ----------------------------------------------------------------------------
# Slice 2's completion channel loaded while burst_end is low, proven equal on
# the revision's slice.
$(eval $(call mutant_proof,slice-channel-rev100,slice-channel,$(REV100_SRC)/rtl,xbf_part,equivalent))
$(MUTANT_DIR)/slice-channel-rev100/proof.log: $(REV100_SRC)/applied
