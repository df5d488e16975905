# ============================================================================
# power.mk : power breakdown of sign-off results
# ============================================================================

# ----------------------------------------------------------------------------
# inputs
# ----------------------------------------------------------------------------
POWER_CONFIGS     ?= xbf_part_100 xbf_top_100
POWER_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff
POWER_DIR         ?= $(BUILD_DIR)/power
POWER_LIBERTY     ?= $(LIB_TYPICAL)
POWER_CORNER      ?= tt_025C_1v80
POWER_CASE         = tests/cases/power_breakdown_bad

# The layout folder's netlist stands in when the sign-off folder has none.
power_netlist = $(firstword $(wildcard $(POWER_SIGNOFF_DIR)/$(1)/layout/final.v) $(BUILD_DIR)/$(1)/final.v)

# ----------------------------------------------------------------------------
# breakdowns
# ----------------------------------------------------------------------------
# Each configuration is read from POWER_SIGNOFF_DIR/<name> with the sign-off
# configuration signoff/<name>.toml, as power-breakdown-<name>.
power-breakdown-100: power-breakdown-xbf_part_100 power-breakdown-xbf_top_100

power-breakdown: $(POWER_CONFIGS:%=power-breakdown-%)

power-breakdown-%:
	@mkdir -p $(POWER_DIR)/$*
	@python3 scripts/power_breakdown.py --run $(POWER_SIGNOFF_DIR)/$* --config signoff/$*.toml \
	  --liberty $(POWER_LIBERTY) --netlist $(call power_netlist,$*) \
	  --spef $(POWER_SIGNOFF_DIR)/$*/parasitics/$(POWER_CORNER).spef --out $(POWER_DIR)/$* \
	  > $(POWER_DIR)/$*/breakdown.log 2>&1; status=$$?; cat $(POWER_DIR)/$*/breakdown.log; exit $$status

# ----------------------------------------------------------------------------
# failing case
# ----------------------------------------------------------------------------
# The case table has a switching power of n/a in one row. The same table with
# that value put right must pass, so that the case fails for its own fault.
POWER_CASE_RUN = python3 scripts/power_breakdown.py --run $(POWER_CASE) --report $(POWER_CASE)/report.json \
  --netlist $(POWER_CASE)/final.v --sdc $(POWER_CASE)/mode.sdc --liberty $(POWER_CASE)/cells.lib

check-cases-power:
	@mkdir -p $(POWER_DIR)/cases
	@echo "case power_breakdown_bad"
	@if $(POWER_CASE_RUN) --instances $(POWER_CASE)/instances.tsv --out $(POWER_DIR)/cases/bad \
	  > $(POWER_DIR)/cases/bad.log 2>&1; then \
	  cat $(POWER_DIR)/cases/bad.log; echo "case power_breakdown_bad: FAIL: the script passed"; exit 1; fi
	@grep -E 'power_breakdown: FAIL: unreadable row 6 of ' $(POWER_DIR)/cases/bad.log || \
	  (cat $(POWER_DIR)/cases/bad.log; echo "case power_breakdown_bad: FAIL: the script failed for another reason"; exit 1)
	@sed 's|\tn/a\t|\t1.0e-07\t|' $(POWER_CASE)/instances.tsv > $(POWER_DIR)/cases/repaired.tsv
	@$(POWER_CASE_RUN) --instances $(POWER_DIR)/cases/repaired.tsv --out $(POWER_DIR)/cases/repaired \
	  > $(POWER_DIR)/cases/repaired.log 2>&1 || \
	  (cat $(POWER_DIR)/cases/repaired.log; echo "case power_breakdown_bad: FAIL: the repaired table failed"; exit 1)
	@grep -h 'power_breakdown: PASS' $(POWER_DIR)/cases/repaired.log
	@echo "cases: 1 passed, 0 failed"

.PHONY: power-breakdown power-breakdown-100 check-cases-power
