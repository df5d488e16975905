# ============================================================================
# release.mk : release runs and hand-off views of the power-recovered grade
# ============================================================================

# ----------------------------------------------------------------------------
# release runs
# ----------------------------------------------------------------------------
# The partition's run comes first, since the top's level check reads it.
.PHONY: part100lp-release top100lp-release

part100lp-release: part100lp part100lp-gds
	$(SIGNOFF) run signoff/xbf_part_100_lp.toml $(SIGNOFF_BARS) --out $(LP_PART_SIGNOFF_OUT) -j 8

top100lp-release: top100lp top100lp-gds $(T100LP_PART_LEF)
	$(SIGNOFF) run signoff/xbf_top_100_lp.toml $(SIGNOFF_BARS) --out $(LP_TOP_SIGNOFF_OUT) -j 8

# ----------------------------------------------------------------------------
# hand-off views
# ----------------------------------------------------------------------------
# The speed grade's set of files, from this grade's databases. The folder
# and modes are set before the rules below are read, which expand them at
# once.
LP_HANDOFF       = $(BUILD_DIR)/handoff/lp
LP_HANDOFF_MODES = func shift

$(T100LP_DIR)/views.sdc: constraints/xbf_top_100.func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(T100LP_DIR)/xbf_top.%.lib: $(T100LP_DIR)/final.odb $(T100LP_DIR)/final.%.spef $(T100LP_DIR)/views.sdc \
  $(T100LP_PART_DIR)/xbf_part.%.lib $(T100LP_PART_LEF) flow/common/block_views.tcl flow/xbf_top/setup.tcl \
  flow/xbf_top_100/settings.tcl $(T100LP_SETTINGS)
	DESIGN=xbf_top STAGE_INPUT=$< RESULTS=$(T100LP_DIR) CORNER=$* VIEW_SDC=$(T100LP_DIR)/views.sdc $(T100LP_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(T100LP_PART_DIR)/xbf_part.$*.lib" \
	  $(PNR) flow/common/block_views.tcl > $(T100LP_DIR)/views.$*.log 2>&1 || (tail -30 $(T100LP_DIR)/views.$*.log; false)

$(T100LP_DIR)/xbf_top.lef: $(T100LP_DIR)/xbf_top.slow.lib

# files of one level: level, database folder, constraint name
define lp_handoff_level
LP_HANDOFF_FILES += $(LP_HANDOFF)/$(1)/$(1).gds $(LP_HANDOFF)/$(1)/$(1).lef $(LP_HANDOFF)/$(1)/$(1).v \
  $(PART_CORNERS:%=$(LP_HANDOFF)/$(1)/$(1).%.lib) $(PART_CORNERS:%=$(LP_HANDOFF)/$(1)/$(1).%.spef) \
  $(LP_HANDOFF_MODES:%=$(LP_HANDOFF)/$(1)/$(1).%.sdc)

$(LP_HANDOFF)/$(1)/$(1).gds: $(2)/final.gds
$(LP_HANDOFF)/$(1)/$(1).lef: $(2)/$(1).lef
$(LP_HANDOFF)/$(1)/$(1).v: $(2)/final.v
$(PART_CORNERS:%=$(LP_HANDOFF)/$(1)/$(1).%.lib): $(LP_HANDOFF)/$(1)/$(1).%.lib: $(2)/$(1).%.lib
$(PART_CORNERS:%=$(LP_HANDOFF)/$(1)/$(1).%.spef): $(LP_HANDOFF)/$(1)/$(1).%.spef: $(2)/final.%.spef
$(LP_HANDOFF_MODES:%=$(LP_HANDOFF)/$(1)/$(1).%.sdc): $(LP_HANDOFF)/$(1)/$(1).%.sdc: constraints/$(3).%.sdc
endef

$(eval $(call lp_handoff_level,xbf_part,$(P100LP_DIR),xbf_part_100))
$(eval $(call lp_handoff_level,xbf_top,$(T100LP_DIR),xbf_top_100))

$(LP_HANDOFF_FILES):
	@mkdir -p $(@D)
	cp $< $@

# The partition's cells are read as black boxes of the kit's library, so
# that the flat netlist holds kit cells and SRAMs only.
$(LP_HANDOFF)/xbf_top_flat.v: $(T100LP_DIR)/final.v $(P100LP_DIR)/final.v
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -lib $(LIB_SLOW) $(SRAM_LIBS); read_verilog $(T100LP_DIR)/final.v $(P100LP_DIR)/final.v; \
	  hierarchy -top xbf_top; flatten; write_verilog -noattr $@" > $(LP_HANDOFF)/flat.log 2>&1 \
	  || (tail -20 $(LP_HANDOFF)/flat.log; false)

.PHONY: handoff-lp

handoff-lp: $(LP_HANDOFF_FILES) $(LP_HANDOFF)/xbf_top_flat.v
	@find $(LP_HANDOFF) -type f ! -name '*.log' | sort
	@echo "handoff-lp: $$(find $(LP_HANDOFF) -type f ! -name '*.log' | wc -l) files"

# ----------------------------------------------------------------------------
# release of the power-recovered grade
# ----------------------------------------------------------------------------
# The order of the speed grade's release, with the mutant proof on this
# grade's slice.
LP_RELEASE_STEPS = part100lp-release top100lp-release checks-100-lp lp-function mutant-slice-channel-lp handoff-lp

# ----------------------------------------------------------------------------
# mutant proof
# ----------------------------------------------------------------------------
# Slice 2's completion channel loaded while burst_end is low survives the
# bench on this grade's RTL as on the speed grade's, and is proven equal on
# this grade's slice.
$(eval $(call mutant_proof,slice-channel-lp,slice-channel,$(LP_SRC)/rtl,xbf_part,equivalent))
$(MUTANT_DIR)/slice-channel-lp/proof.log: $(LP_SRC)/applied
