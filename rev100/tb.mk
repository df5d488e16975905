# ============================================================================
# tb.mk : function checks of the speed grade's top revision
# ============================================================================

# ----------------------------------------------------------------------------
# function
# ----------------------------------------------------------------------------
# The speed grade's steps at 10 ns, on the revision's RTL and routed
# netlists, with every build and log in a folder of its own. The bench and
# model are the speed grade's; the partition's netlist is the
# power-recovered grade's.
REV100_BUILD    = $(BUILD_DIR)/rev100
REV100_TB_BUILD = $(REV100_BUILD)/tb
REV100_SPEED    = SPEED_BUILD=$(REV100_BUILD) SPEED_TB_BUILD=$(REV100_TB_BUILD) SPEED_TB_RTL="$(REV100_RTL)" \
  SPEED_DESIGN=designs/xbf_top_100_rev.json \
  SPEED_TOP_NETLIST=$(T100R_DIR)/final.v SPEED_PART_NETLIST=$(P100LP_DIR)/final.v

rev100-function: $(REV100_SRC)/applied
	@$(MAKE) --no-print-directory speed-function $(REV100_SPEED)

# the design file's runs on the revision's RTL alone
rev100-runs: $(REV100_SRC)/applied
	@$(MAKE) --no-print-directory speed-unit speed-runs $(REV100_SPEED)

.PHONY: rev100-function rev100-runs

# ----------------------------------------------------------------------------
# output stage alone
# ----------------------------------------------------------------------------
# The ECO's exhaustive test of the output stage, on the revision's copy.
$(eval $(call eco_unit_bench,unit_rev100,$(REV100_SRC)/rtl/xbf_beam_output.sv))
$(REV100_SRC)/rtl/xbf_beam_output.sv: $(REV100_SRC)/applied ;

rev100-output-unit: $(ECO_BUILD)/unit_rev100/sim
	$(ECO_BUILD)/unit_rev100/sim > $(ECO_BUILD)/unit_rev100.log 2>&1 || (tail -5 $(ECO_BUILD)/unit_rev100.log; false)
	@grep -v '^- ' $(ECO_BUILD)/unit_rev100.log | tail -2
	@grep -v '^- ' $(ECO_BUILD)/unit_rev100.log | tail -1 | grep -qx 'BENCH PASS'

.PHONY: rev100-output-unit
