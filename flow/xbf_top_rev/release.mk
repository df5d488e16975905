# ============================================================================
# release.mk : sign-off, equivalence and function of the revision
# ============================================================================
REV_DIR         ?= $(BUILD_DIR)/xbf_top_rev
REV_SRC         ?= $(BUILD_DIR)/rev/src
REV_START_DEF    = $(BUILD_DIR)/xbf_top_eco/final.def
REV_POWER_FILE   = signoff/xbf_top.power.toml
REV_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/xbf_top_rev

# ----------------------------------------------------------------------------
# floorplan and feed points of the 1.1 top
# ----------------------------------------------------------------------------
# Sign-off's frozen check finds the macros only through name patterns of the
# 1.1 cells, so the outline, pins and macro places are compared here as well.
$(REV_DIR)/macros_unchanged.checked: $(REV_START_DEF) $(REV_DIR)/final.def scripts/def_unchanged.py
	python3 scripts/def_unchanged.py --macros-only $(REV_START_DEF) $(REV_DIR)/final.def
	@touch $@

# The configuration reads the frozen top's feed points.
$(REV_DIR)/feed_points.checked: $(REV_DIR)/final.def scripts/power_sources.py $(REV_POWER_FILE)
	$(call same_feed_points,$(REV_DIR)/final.def,$(REV_POWER_FILE),$(REV_DIR)/feed_points)
	@touch $@

# ----------------------------------------------------------------------------
# sign-off
# ----------------------------------------------------------------------------
.PHONY: top-rev-signoff top-rev-release

top-rev-signoff: $(REV_DIR)/final.checked top-rev-timing top-rev-gds $(REV_DIR)/synth.v $(REV_DIR)/views/xbf_part.lef \
  $(REV_DIR)/macros_unchanged.checked $(REV_DIR)/feed_points.checked $(REV_SRC)/applied

top-rev-release: top-rev-signoff
	$(SIGNOFF) run signoff/xbf_top_rev.toml $(SIGNOFF_BARS) --out $(REV_SIGNOFF_OUT) -j 8

# ----------------------------------------------------------------------------
# equivalence of the routed netlist with the patched RTL
# ----------------------------------------------------------------------------
ifndef EQUIV_TOP_RUN
include tools/equiv.mk
endif

REV_EQUIV_RTL     = $(REV_SRC)/rtl
REV_EQUIV_LIBS    = $(LIB_SLOW) $(SRAM_LIBS)
REV_EQUIV_BEFORE  = $(BUILD_DIR)/xbf_top_metal/final.v
REV_EQUIV_BUDGET ?= 1800
REV_EQUIV_RUN     = EQUIV_BUDGET=$(REV_EQUIV_BUDGET) $(EQUIV_TOP_RUN)

.PHONY: top-rev-equiv top-rev-equiv-case

top-rev-equiv: $(REV_DIR)/final.v $(REV_SRC)/applied
	$(REV_EQUIV_RUN) $(REV_DIR)/equiv xbf_top $(REV_DIR)/final.v $(REV_EQUIV_RTL) $(REV_EQUIV_LIBS)

# The metal change's netlist clamps the beam as the revision does, but its
# version is 0x02 and its regions leave reset a cycle earlier. Only exit 1,
# a proven difference, passes here.
top-rev-equiv-case: $(REV_EQUIV_BEFORE) $(REV_SRC)/applied
	@mkdir -p $(REV_DIR)
	@status=0; \
	$(REV_EQUIV_RUN) $(REV_DIR)/equiv_case xbf_top $(REV_EQUIV_BEFORE) $(REV_EQUIV_RTL) $(REV_EQUIV_LIBS) \
	  > $(REV_DIR)/equiv_case.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^equiv_top: FAIL, not equivalent' $(REV_DIR)/equiv_case.log; then \
	  cat $(REV_DIR)/equiv_case.log; \
	  echo "top-rev-equiv-case: FAIL, the metal change's netlist was not found to differ (exit $$status)"; \
	  exit 1; \
	fi; \
	echo "top-rev-equiv-case: the metal change's netlist fails against the revision's RTL as it must," \
	  "$$(sed -n 's/^difference: //p' $(REV_DIR)/equiv_case.log | head -1)"

# ----------------------------------------------------------------------------
# function
# ----------------------------------------------------------------------------
# The testbench's checks on the patched RTL, the cold start from a random
# state and its case, the reset stage check's cases, the runs on the final
# netlists, then the equivalence and its case.
REV_FUNCTION_STEPS ?= rev-test-checks rev-random-start rev-random-start-case check-cases-reset-stages rev-netlist-runs

.PHONY: rev-function

rev-function: $(REV_FUNCTION_STEPS) top-rev-equiv top-rev-equiv-case

# ----------------------------------------------------------------------------
# hand-off views
# ----------------------------------------------------------------------------
# The views read the revision's settings after the top's, as its layout did.
$(REV_DIR)/xbf_top.%.lib: export FLOW_SETTINGS = flow/xbf_top_rev/settings.tcl
