# ============================================================================
# reset_stages.mk : local core reset stages and their failing cases
# ============================================================================

# ----------------------------------------------------------------------------
# inputs
# ----------------------------------------------------------------------------
CHECK_REV_SYNTH      ?= $(BUILD_DIR)/xbf_top_rev/synth.v
RESET_STAGE_PART_LIB ?= $(BUILD_DIR)/xbf_part_eco/xbf_part.slow.lib
RESET_STAGE_VIEWS     = $(addprefix --liberty ,$(LIB_SLOW) $(SRAM_LIBS) $(RESET_STAGE_PART_LIB)) --lef $(CELL_LEF)
RESET_STAGE_CHECK     = python3 scripts/reset_stages.py $(RESET_STAGE_VIEWS)

# ----------------------------------------------------------------------------
# check
# ----------------------------------------------------------------------------
# The synthesized and the final netlist are both read, and a failure of the
# first does not hide the second.
check-reset-stages:
	@status=0; for netlist in $(CHECK_REV_SYNTH) $(FINAL_TOP_NETLIST); do \
	  $(RESET_STAGE_CHECK) $$netlist || status=1; done; exit $$status

# ----------------------------------------------------------------------------
# failing cases
# ----------------------------------------------------------------------------
# The case netlists must match their generator, and its base netlist must
# pass, so that each case fails for its own change alone.
RESET_STAGE_CASES = base swapped direct gated copy partition merged unknown unread

check-cases-reset-stages:
	@mkdir -p $(CHECK_DIR)/cases/reset_stages_generated
	@python3 tests/cases/reset_stages_base/generate.py --out $(CHECK_DIR)/cases/reset_stages_generated
	@for case in $(RESET_STAGE_CASES); do \
	  cmp -s tests/cases/reset_stages_$$case/netlist.v $(CHECK_DIR)/cases/reset_stages_generated/reset_stages_$$case/netlist.v \
	  || { echo "case reset_stages_$$case: FAIL: netlist differs from its generator"; exit 1; }; done
	@echo "case reset_stages_base"
	@$(RESET_STAGE_CHECK) tests/cases/reset_stages_base/netlist.v > $(CHECK_DIR)/cases/reset_stages_base.log 2>&1 \
	  || (cat $(CHECK_DIR)/cases/reset_stages_base.log; echo "case reset_stages_base: FAIL: the base netlist failed"; exit 1)
	$(call expect_failure,reset_stages_swapped,$(RESET_STAGE_CHECK) \
	  tests/cases/reset_stages_swapped/netlist.v,problem: dump: 2 reset pins on u_rst_west0)
	$(call expect_failure,reset_stages_direct,$(RESET_STAGE_CHECK) \
	  tests/cases/reset_stages_direct/netlist.v,problem: bank2: 2 reset pins on core_rst_n)
	$(call expect_failure,reset_stages_gated,$(RESET_STAGE_CHECK) \
	  tests/cases/reset_stages_gated/netlist.v,problem: u_rst_bank1: clock through u_weights.u_gate)
	$(call expect_failure,reset_stages_copy,$(RESET_STAGE_CHECK) \
	  tests/cases/reset_stages_copy/netlist.v,problem: register block copy .*: D from core_rst_n)
	$(call expect_failure,reset_stages_partition,$(RESET_STAGE_CHECK) \
	  tests/cases/reset_stages_partition/netlist.v,problem: part_rst_q\[2\]: D from u_rst_part3)
	$(call expect_failure,reset_stages_merged,$(RESET_STAGE_CHECK) \
	  tests/cases/reset_stages_merged/netlist.v,problem: u_rst_merger1: 0 stage flip-flops)
	$(call expect_failure,reset_stages_unknown,$(RESET_STAGE_CHECK) \
	  tests/cases/reset_stages_unknown/netlist.v,reset_stages: FAIL: .*unknown cells sky130_fd_sc_hd__buf_3)
	$(call expect_failure,reset_stages_unread,$(RESET_STAGE_CHECK) \
	  tests/cases/reset_stages_unread/netlist.v,reset_stages: FAIL: .*unreadable statement)
	@echo "cases: 8 passed, 0 failed"

.PHONY: check-reset-stages check-cases-reset-stages
