# ============================================================================
# checks.mk : own checks of the 100 MHz speed grade
# ============================================================================

# ----------------------------------------------------------------------------
# inputs
# ----------------------------------------------------------------------------
SPEED_CHECK_DIR      = $(BUILD_DIR)/checks-100
SPEED_PART_DIR       = $(BUILD_DIR)/xbf_part_100
SPEED_TOP_DIR        = $(BUILD_DIR)/xbf_top_100
SPEED_PART_SIGNOFF   = $(SIGNOFF_DIR)/xbf_part_100
SPEED_TOP_SIGNOFF    = $(SIGNOFF_DIR)/xbf_top_100
SPEED_CHECK_SPARES   = $(SPEED_TOP_DIR)/spares.txt
SPEED_START_DEF      = $(BUILD_DIR)/xbf_top_eco/final.def
SPEED_SIGNOFF_CONFIG = signoff/xbf_top_100.toml
SPEED_CHECK_SOURCES  = $(SPEED_SRC)

# Spare clusters are placed by the revision's query, so their names and sizes
# come from the speed top's own record.
SPEED_SPARE_CLUSTERS = $(if $(wildcard $(SPEED_CHECK_SPARES)),$(shell awk '!/^\#/ && NF && $$1 != "revision" \
  {count[$$1]++} END {for (name in count) printf "%s=%d ", name, count[name]}' $(SPEED_CHECK_SPARES)))

# ----------------------------------------------------------------------------
# all checks
# ----------------------------------------------------------------------------
# The speed partition is new, so the line that holds the partition to
# release 1.0 is left out. The top keeps the 1.1 floorplan, pins and feed
# points, and its spare clusters come from the revision's query, so the
# revision's four lines apply as they are. The bench runs at the speed
# grade's period, which only a plusarg sets.
SPEED_CHECK_LINES = $(filter-out part_release:%,$(CHECK_LINES))
SPEED_EXTRA_LINES = spare_reach:xbf_top:check-spare-reach macros_held:xbf_top:check-macros-held \
  feed_points:xbf_top:check-feed-points reset_stages:xbf_top:check-reset-stages \
  test_inputs:xbf_top:check-test-inputs-held

checks-100:
	@$(MAKE) --no-print-directory checks CHECK_DIR=$(SPEED_CHECK_DIR) \
	  FINAL_PART_NETLIST=$(SPEED_PART_SIGNOFF)/layout/final.v FINAL_TOP_NETLIST=$(SPEED_TOP_SIGNOFF)/layout/final.v \
	  PART_SPEF_DIR=$(SPEED_PART_SIGNOFF)/parasitics TOP_SPEF_DIR=$(SPEED_TOP_SIGNOFF)/parasitics \
	  CHECK_RTL="$(sort $(wildcard $(SPEED_CHECK_SOURCES)/rtl/*.sv))" \
	  CHECK_PART_SYNTH=$(SPEED_PART_DIR)/synth.v CHECK_TOP_SYNTH=$(SPEED_TOP_DIR)/synth.v \
	  CHECK_PART_DEF=$(SPEED_PART_DIR)/final.def CHECK_TOP_DEF=$(SPEED_TOP_DIR)/final.def \
	  CHECK_TOP_SPARES=$(SPEED_CHECK_SPARES) CHECK_PART_LEF=$(SPEED_PART_DIR)/xbf_part.lef \
	  BENCH_SOURCES="$(SPEED_SRC)/model/xbf_model_pkg.sv $(SPEED_SRC)/tb/xbf_tb.sv" \
	  BENCH_OPTIONS="-I $(SPEED_SRC)/tb $(SPEED_PERIOD)" \
	  TOP_FUNC_SDC=constraints/xbf_top_100.func.sdc TOP_SHIFT_SDC=constraints/xbf_top_100.shift.sdc \
	  VERSION_FIELD=0x03 SPARE_CLUSTERS="$(SPEED_SPARE_CLUSTERS)" \
	  CHECK_START_DEF=$(SPEED_START_DEF) CHECK_POWER_FILE=signoff/xbf_top.power.toml \
	  CHECK_REV_SYNTH=$(SPEED_TOP_DIR)/synth.v RESET_STAGE_PART_LIB=$(SPEED_PART_DIR)/xbf_part.slow.lib \
	  CHECK_LINES="$(SPEED_CHECK_LINES)" CHECK_LINES_EXTRA="$(SPEED_EXTRA_LINES)"

# ----------------------------------------------------------------------------
# test inputs in the sign-off modes
# ----------------------------------------------------------------------------
# The layout's constraints declare paths from test_mode and scan_en false,
# which holds only while every sign-off mode sets both ports constant.
TEST_INPUTS_CHECK = python3 scripts/test_inputs_held.py

check-test-inputs-held:
	@$(TEST_INPUTS_CHECK) $(SPEED_SIGNOFF_CONFIG)

# ----------------------------------------------------------------------------
# failing cases
# ----------------------------------------------------------------------------
TEST_INPUTS_CASE = tests/cases/test_inputs_free/signoff.toml

check-cases-100: CHECK_DIR = $(SPEED_CHECK_DIR)
check-cases-100:
	$(call expect_failure,test_inputs_free,$(TEST_INPUTS_CHECK) $(TEST_INPUTS_CASE),test_inputs: FAIL: scan_en in func not held constant)
	@echo "cases: 1 passed, 0 failed"

.PHONY: checks-100 check-test-inputs-held check-cases-100

# ----------------------------------------------------------------------------
# full pass of the speed grade
# ----------------------------------------------------------------------------
# Both levels to GDS, the sign-off of the partition before the top, whose
# level check reads the partition's run, then the own checks on the final
# netlists of both runs and the function checks. A sign-off run that fails
# ends the pass, since the own checks read its netlists and parasitics.
SPEED_PART_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/xbf_part_100
SPEED_TOP_SIGNOFF_OUT  ?= $(BUILD_DIR)/signoff/xbf_top_100

speed-pass: part100 part100-gds top100 top100-gds
	$(SIGNOFF) run signoff/xbf_part_100.toml --out $(SPEED_PART_SIGNOFF_OUT) -j 8
	$(SIGNOFF) run signoff/xbf_top_100.toml --out $(SPEED_TOP_SIGNOFF_OUT) -j 8
	scripts/run_steps.sh checks-100 speed-function mutant-slice-channel-speed

.PHONY: speed-pass
