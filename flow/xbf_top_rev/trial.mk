# ============================================================================
# trial.mk : metal-only trial of the spare plan on the revision
# ============================================================================
REV_TRIALS     = bank_write_clamp
REV_TRIAL_DIR  = $(BUILD_DIR)/xbf_top_rev_trial
REV_TRIAL_ENV  = $(call metal_env,$(REV_LEFS),$(REV_PART_DIR))

# ----------------------------------------------------------------------------
# layout stage from the routed revision
# ----------------------------------------------------------------------------
define rev_trial
$(call metal_layout,$(REV_TRIAL_DIR)/$(1),flow/xbf_top_rev/maps/$(1).tcl,$(REV_DIR)/final.odb,$(REV_PART_LEF),$(REV_PART_DIR))
endef

$(foreach trial,$(REV_TRIALS),$(eval $(call rev_trial,$(trial))))

# ----------------------------------------------------------------------------
# function of the map
# ----------------------------------------------------------------------------
$(REV_TRIAL_DIR)/%/logic.txt: flow/xbf_top_rev/maps/%.tcl $(REV_DIR)/final.def flow/xbf_top_rev/map_logic.py
	@mkdir -p $(@D)
	python3 flow/xbf_top_rev/map_logic.py --map $< --def $(REV_DIR)/final.def > $@.tmp || (cat $@.tmp; rm -f $@.tmp; false)
	@mv $@.tmp $@

# ----------------------------------------------------------------------------
# setup through the spare buf_4 outputs
# ----------------------------------------------------------------------------
$(REV_TRIAL_DIR)/%/paths.slow.rpt: $(REV_TRIAL_DIR)/%/final.odb $(REV_TRIAL_DIR)/%/final.slow.spef \
  flow/xbf_top_metal/paths.tcl flow/xbf_top_rev/maps/%.tcl
	DESIGN=xbf_top STAGE=paths STAGE_INPUT=$< $(REV_TRIAL_ENV) RESULTS=$(@D) CORNERS=slow \
	  METAL_MAP=flow/xbf_top_rev/maps/$*.tcl TOP_MACRO_LIBS="$(SRAM_LIBS) $(REV_PART_DIR)/xbf_part.slow.lib" \
	  $(PNR) flow/xbf_top_metal/paths.tcl > $(@D)/paths.slow.log 2>&1 || (tail -30 $(@D)/paths.slow.log; false)

# ----------------------------------------------------------------------------
# wires outside the change
# ----------------------------------------------------------------------------
$(REV_TRIAL_DIR)/%/wires_held.txt: $(REV_DIR)/final.def $(REV_TRIAL_DIR)/%/final.def scripts/wires_held.py
	python3 scripts/wires_held.py $(REV_DIR)/final.def $(@D)/final.def $(@D)/changed_nets.txt > $@.tmp \
	  || (cat $@.tmp; rm -f $@.tmp; false)
	@mv $@.tmp $@

# The layout checks of the stage, written out even where one fails, so that
# the summary holds every figure.
$(REV_TRIAL_DIR)/%/checks.txt: $(REV_TRIAL_DIR)/%/final.odb flow/common/final_checks.tcl flow/xbf_top/setup.tcl
	CHECK_SETUP=flow/xbf_top/setup.tcl CHECK_DEF=$(@D)/final.def CHECK_RESULTS=$(@D) TOP_MACRO_LEFS="$(REV_LEFS)" \
	  $(FINAL_CHECK) > $(@D)/final.checks.log 2>&1; grep -E '^(PASS|FAIL|final checks)' $(@D)/final.checks.log > $@

# The revision's own limits at both corners, against which the trial is read.
$(REV_TRIAL_DIR)/start.electrical.txt: $(REV_DIR)/final.timing.slow.rpt $(REV_DIR)/final.timing.fast.rpt \
  flow/xbf_top_metal/electrical.sh
	@mkdir -p $(@D)
	flow/xbf_top_metal/electrical.sh $(REV_DIR) > $@.tmp && mv $@.tmp $@

# ----------------------------------------------------------------------------
# summary
# ----------------------------------------------------------------------------
# A failed layout check or a violator of the slew, load or fanout limits
# fails the trial after the summary is written, so that the figures stay for
# the record.
$(REV_TRIAL_DIR)/%/summary.txt: $(REV_TRIAL_DIR)/%/logic.txt $(REV_TRIAL_DIR)/%/electrical.txt \
  $(REV_TRIAL_DIR)/%/paths.slow.rpt $(REV_TRIAL_DIR)/%/checks.txt $(REV_TRIAL_DIR)/%/wires_held.txt \
  $(REV_TRIAL_DIR)/start.electrical.txt
	{ echo "trial: $*"; grep -h '^map_logic: PASS' $(@D)/logic.txt; grep -h '^connect:' $(@D)/1_connect.log; \
	  grep -h '^route:' $(@D)/2_route.log; \
	  python3 flow/xbf_top_metal/markers.py --report $(@D)/2_route.drc.rpt --def $(@D)/1_prune.def \
	    --anchors $(@D)/anchors.txt; \
	  grep -h '^timing:.*setup' $(@D)/final.timing.slow.log $(@D)/final.timing.fast.log; \
	  grep -h '^paths:' $(@D)/paths.slow.log; grep -h -E 'antenna|markers|final checks' $(@D)/checks.txt; \
	  cat $(@D)/wires_held.txt; \
	  sed 's/^electrical:/start:/' $(REV_TRIAL_DIR)/start.electrical.txt; cat $(@D)/electrical.txt; \
	  grep -h '^slew:' $(@D)/paths.slow.log | awk '$$(NF-1) > 0.5' | sort -k7 -rn; } > $@
	@cat $@

.PHONY: top-rev-trial
top-rev-trial: $(REV_TRIALS:%=$(REV_TRIAL_DIR)/%/summary.txt)
	@for trial in $(REV_TRIALS); do grep -q '^final checks: all passed' $(REV_TRIAL_DIR)/$$trial/checks.txt \
	  && grep -q '^electrical: pass' $(REV_TRIAL_DIR)/$$trial/electrical.txt || exit 1; done

.SECONDARY: $(foreach file,logic.txt paths.slow.rpt wires_held.txt checks.txt,$(REV_TRIALS:%=$(REV_TRIAL_DIR)/%/$(file)))
