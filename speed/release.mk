# ============================================================================
# release.mk : release runs and hand-off views of the speed grade
# ============================================================================

# ----------------------------------------------------------------------------
# release runs
# ----------------------------------------------------------------------------
# The partition's run comes first, since the top's level check reads it.
.PHONY: part100-release top100-release

part100-release: part100 part100-gds
	$(SIGNOFF) run signoff/xbf_part_100.toml $(SIGNOFF_BARS) --out $(SPEED_PART_SIGNOFF_OUT) -j 8

top100-release: top100 top100-gds $(T100_PART_LEF)
	$(SIGNOFF) run signoff/xbf_top_100.toml $(SIGNOFF_BARS) --out $(SPEED_TOP_SIGNOFF_OUT) -j 8

# ----------------------------------------------------------------------------
# hand-off views
# ----------------------------------------------------------------------------
# The set holds the files of the hand-off section of the integration notes,
# from the speed grade's databases and constraints.
SPEED_HANDOFF       = $(BUILD_DIR)/handoff/speed
SPEED_HANDOFF_MODES = func shift

# The top's views read its functional constraints without driving cells and
# the partition's view of the same corner.
$(T100_DIR)/views.sdc: constraints/xbf_top_100.func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(T100_DIR)/xbf_top.%.lib: $(T100_DIR)/final.odb $(T100_DIR)/final.%.spef $(T100_DIR)/views.sdc $(P100_DIR)/xbf_part.%.lib \
  $(T100_PART_LEF) flow/common/block_views.tcl flow/xbf_top/setup.tcl $(T100_SETTINGS)
	DESIGN=xbf_top STAGE_INPUT=$< RESULTS=$(T100_DIR) CORNER=$* VIEW_SDC=$(T100_DIR)/views.sdc $(T100_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(P100_DIR)/xbf_part.$*.lib" \
	  $(PNR) flow/common/block_views.tcl > $(T100_DIR)/views.$*.log 2>&1 || (tail -30 $(T100_DIR)/views.$*.log; false)

$(T100_DIR)/xbf_top.lef: $(T100_DIR)/xbf_top.slow.lib

# files of one level: level, database folder, constraint name
define speed_handoff_level
SPEED_HANDOFF_FILES += $(SPEED_HANDOFF)/$(1)/$(1).gds $(SPEED_HANDOFF)/$(1)/$(1).lef $(SPEED_HANDOFF)/$(1)/$(1).v \
  $(PART_CORNERS:%=$(SPEED_HANDOFF)/$(1)/$(1).%.lib) $(PART_CORNERS:%=$(SPEED_HANDOFF)/$(1)/$(1).%.spef) \
  $(SPEED_HANDOFF_MODES:%=$(SPEED_HANDOFF)/$(1)/$(1).%.sdc)

$(SPEED_HANDOFF)/$(1)/$(1).gds: $(2)/final.gds
$(SPEED_HANDOFF)/$(1)/$(1).lef: $(2)/$(1).lef
$(SPEED_HANDOFF)/$(1)/$(1).v: $(2)/final.v
$(PART_CORNERS:%=$(SPEED_HANDOFF)/$(1)/$(1).%.lib): $(SPEED_HANDOFF)/$(1)/$(1).%.lib: $(2)/$(1).%.lib
$(PART_CORNERS:%=$(SPEED_HANDOFF)/$(1)/$(1).%.spef): $(SPEED_HANDOFF)/$(1)/$(1).%.spef: $(2)/final.%.spef
$(SPEED_HANDOFF_MODES:%=$(SPEED_HANDOFF)/$(1)/$(1).%.sdc): $(SPEED_HANDOFF)/$(1)/$(1).%.sdc: constraints/$(3).%.sdc
endef

$(eval $(call speed_handoff_level,xbf_part,$(P100_DIR),xbf_part_100))
$(eval $(call speed_handoff_level,xbf_top,$(T100_DIR),xbf_top_100))

$(SPEED_HANDOFF_FILES):
	@mkdir -p $(@D)
	cp $< $@

# The partition's cells are read as black boxes of the kit's library, so
# that the flat netlist holds kit cells and SRAMs only.
$(SPEED_HANDOFF)/xbf_top_flat.v: $(T100_DIR)/final.v $(P100_DIR)/final.v
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -lib $(LIB_SLOW) $(SRAM_LIBS); read_verilog $(T100_DIR)/final.v $(P100_DIR)/final.v; \
	  hierarchy -top xbf_top; flatten; write_verilog -noattr $@" > $(SPEED_HANDOFF)/flat.log 2>&1 \
	  || (tail -20 $(SPEED_HANDOFF)/flat.log; false)

.PHONY: handoff-speed

handoff-speed: $(SPEED_HANDOFF_FILES) $(SPEED_HANDOFF)/xbf_top_flat.v
	@find $(SPEED_HANDOFF) -type f ! -name '*.log' | sort
	@echo "handoff-speed: $$(find $(SPEED_HANDOFF) -type f ! -name '*.log' | wc -l) files"

# ----------------------------------------------------------------------------
# release of the speed grade
# ----------------------------------------------------------------------------
# After the release runs, the own checks read their netlists and parasitics,
# then the function checks at 10 ns, the mutant proof and the views.
SPEED_RELEASE_STEPS = part100-release top100-release checks-100 speed-function mutant-slice-channel-speed handoff-speed
