# ============================================================================
# tb.mk : function checks of the power-recovered speed grade
# ============================================================================

# ----------------------------------------------------------------------------
# function
# ----------------------------------------------------------------------------
# The speed grade's steps at 10 ns, on this grade's RTL and routed netlists,
# with every build and log in a folder of its own. The bench and model are
# the speed grade's.
LP_BUILD    = $(BUILD_DIR)/lp
LP_TB_BUILD = $(LP_BUILD)/tb

lp-function: $(LP_SRC)/applied
	@$(MAKE) --no-print-directory speed-function SPEED_BUILD=$(LP_BUILD) SPEED_TB_BUILD=$(LP_TB_BUILD) \
	  SPEED_TB_RTL="$(LP_RTL)" \
	  SPEED_DESIGN=designs/xbf_top_100_lp.json \
	  SPEED_TOP_NETLIST=$(T100LP_DIR)/final.v SPEED_PART_NETLIST=$(P100LP_DIR)/final.v

.PHONY: lp-function
