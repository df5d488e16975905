# ============================================================================
# trials.mk : the lane 1 clamp mappings, each in its own folder
# ============================================================================
METAL_TRIALS     = after_register ahead_register lane_input
METAL_TRIALS_DIR = $(BUILD_DIR)/xbf_top_metal_trials

$(foreach trial,$(METAL_TRIALS),$(eval $(call metal_layout,$(METAL_TRIALS_DIR)/$(trial),flow/xbf_top_metal/maps/$(trial).tcl)))

# ----------------------------------------------------------------------------
# setup through the clamp outputs
# ----------------------------------------------------------------------------
$(METAL_TRIALS_DIR)/%/paths.slow.rpt: $(METAL_TRIALS_DIR)/%/final.odb $(METAL_TRIALS_DIR)/%/final.slow.spef \
  flow/xbf_top_metal/paths.tcl flow/xbf_top_metal/maps/%.tcl
	DESIGN=xbf_top STAGE=paths STAGE_INPUT=$< $(METAL_ENV) RESULTS=$(@D) CORNERS=slow \
	  METAL_MAP=flow/xbf_top_metal/maps/$*.tcl TOP_MACRO_LIBS="$(SRAM_LIBS) $(METAL_PART_DIR)/xbf_part.slow.lib" \
	  $(PNR) flow/xbf_top_metal/paths.tcl > $(@D)/paths.slow.log 2>&1 || (tail -30 $(@D)/paths.slow.log; false)

$(METAL_TRIALS_DIR)/%/summary.txt: $(METAL_TRIALS_DIR)/%/electrical.txt $(METAL_TRIALS_DIR)/%/paths.slow.rpt \
  $(METAL_TRIALS_DIR)/%/final.checked
	{ echo "trial: $*"; grep -h '^connect:' $(@D)/1_connect.log; grep -h '^route:' $(@D)/2_route.log; \
	  grep -h '^timing:.*setup' $(@D)/final.timing.slow.log $(@D)/final.timing.fast.log; \
	  grep -h '^paths:' $(@D)/paths.slow.log; cat $<; \
	  grep -h '^slew:' $(@D)/paths.slow.log | awk '$$(NF-1) > 0.5' | sort -k7 -rn; } > $@
	@cat $@

.PHONY: top-metal-trials
top-metal-trials: $(METAL_TRIALS:%=$(METAL_TRIALS_DIR)/%/summary.txt)

.SECONDARY: $(METAL_TRIALS:%=$(METAL_TRIALS_DIR)/%/paths.slow.rpt)
