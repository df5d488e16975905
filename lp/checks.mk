# ============================================================================
# checks.mk : own checks of the power-recovered speed grade
# ============================================================================

# ----------------------------------------------------------------------------
# inputs
# ----------------------------------------------------------------------------
LP_CHECK_DIR      = $(BUILD_DIR)/checks-100-lp
LP_PART_SIGNOFF   = $(SIGNOFF_DIR)/xbf_part_100_lp
LP_TOP_SIGNOFF    = $(SIGNOFF_DIR)/xbf_top_100_lp
LP_SIGNOFF_CONFIG = signoff/xbf_top_100_lp.toml

# ----------------------------------------------------------------------------
# all checks
# ----------------------------------------------------------------------------
# The speed grade's own checks on this grade's databases and sign-off runs.
# The folders and the configuration are given on the command line, which
# every make below inherits, so that the spare clusters and the test input
# check read this grade's as well.
checks-100-lp: $(LP_SRC)/applied
	@$(MAKE) --no-print-directory checks-100 SPEED_CHECK_DIR=$(LP_CHECK_DIR) SPEED_CHECK_SOURCES=$(LP_SRC) \
	  SPEED_PART_DIR=$(P100LP_DIR) SPEED_TOP_DIR=$(T100LP_DIR) \
	  SPEED_PART_SIGNOFF=$(LP_PART_SIGNOFF) SPEED_TOP_SIGNOFF=$(LP_TOP_SIGNOFF) \
	  SPEED_SIGNOFF_CONFIG=$(LP_SIGNOFF_CONFIG)

.PHONY: checks-100-lp

# ----------------------------------------------------------------------------
# full pass
# ----------------------------------------------------------------------------
# As speed-pass, on this grade's databases and sign-off runs.
LP_PART_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/xbf_part_100_lp
LP_TOP_SIGNOFF_OUT  ?= $(BUILD_DIR)/signoff/xbf_top_100_lp

lp-pass: part100lp part100lp-gds top100lp top100lp-gds
	$(SIGNOFF) run signoff/xbf_part_100_lp.toml --out $(LP_PART_SIGNOFF_OUT) -j 8
	$(SIGNOFF) run signoff/xbf_top_100_lp.toml --out $(LP_TOP_SIGNOFF_OUT) -j 8
	scripts/run_steps.sh checks-100-lp lp-function mutant-slice-channel-lp

.PHONY: lp-pass

# ----------------------------------------------------------------------------
# socket
# ----------------------------------------------------------------------------
# Both levels against release 3.0's final DEFs: the partition's outline,
# rows and pins, and the top's outline, rows, pins (supply pins among them)
# and macro places.
socket-lp:
	@python3 scripts/def_unchanged.py --pins-only $(P100_DIR)/final.def $(P100LP_DIR)/final.def
	@python3 scripts/def_unchanged.py --macros-only $(T100_DIR)/final.def $(T100LP_DIR)/final.def
	@echo "socket: PASS: both levels keep release 3.0's socket"

check-cases-lp: CHECK_DIR = $(LP_CHECK_DIR)
check-cases-lp:
	$(call expect_failure,def_pin_moved,python3 scripts/def_unchanged.py --pins-only \
	  tests/cases/def_pin_moved/start.def tests/cases/def_pin_moved/final.def,pins: 2 entries differ)
	@echo "cases: 1 passed, 0 failed"

.PHONY: socket-lp check-cases-lp
