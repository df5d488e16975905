# ============================================================================
# review.mk : merger beam stage bench and its failing cases
# ============================================================================

# ----------------------------------------------------------------------------
# inputs
# ----------------------------------------------------------------------------
REVIEW_DIR          = $(BUILD_DIR)/rev100/review
BEAM_STAGE_BENCH    = tests/xbf_beam_stage_tb.sv
BEAM_STAGE_MERGER  ?= $(REV100_SRC)/rtl/xbf_merger.sv
BEAM_STAGE_DIR     ?= $(REVIEW_DIR)/beam_stage
BEAM_STAGE_CASES   ?= ready_high toggle random stall reset lane1_reset
BEAM_STAGE_FILES    = $(BEAM_STAGE_BENCH) $(BEAM_STAGE_MERGER) $(REV100_SRC)/rtl/xbf_slot_fifo.sv \
  $(REV100_SRC)/rtl/xbf_clock_gate.sv $(REV100_SRC)/tb/models/sky130_fd_sc_hd__sdlclkp_4.v

# ----------------------------------------------------------------------------
# beam stage alone
# ----------------------------------------------------------------------------
# Every case runs in Verilator and in the four-state simulator. Verilator
# keeps going past a failed assertion of the merger, so that each run ends
# with the bench's own verdict.
review-beam-stage-run: $(REV100_SRC)/applied
	@mkdir -p $(BEAM_STAGE_DIR)
	@timeout 600 verilator --binary --timing --no-stop-fail -Wno-fatal --timescale 1ns/1ps -j 4 \
	  --top-module xbf_beam_stage_tb -Mdir $(BEAM_STAGE_DIR)/verilator -o sim $(BEAM_STAGE_FILES) \
	  > $(BEAM_STAGE_DIR)/verilator.build.log 2>&1 || (tail -20 $(BEAM_STAGE_DIR)/verilator.build.log; false)
	@failed=0; runs=0; for name in $(BEAM_STAGE_CASES); do \
	  timeout 300 $(BEAM_STAGE_DIR)/verilator/sim +test=$$name > $(BEAM_STAGE_DIR)/verilator_$$name.log 2>&1 \
	    || failed=$$((failed + 1)); \
	  timeout 300 $(CHECK_SIM) $(CHECK_SIM_TIMESCALE) $(BEAM_STAGE_FILES) $(CHECK_SIM_TOP) xbf_beam_stage_tb +test=$$name \
	    > $(BEAM_STAGE_DIR)/four_state_$$name.log 2>&1 || failed=$$((failed + 1)); \
	  runs=$$((runs + 2)); \
	  for simulator in verilator four_state; do \
	    log=$(BEAM_STAGE_DIR)/$${simulator}_$$name.log; \
	    line=$$(grep -m1 -E '^xbf_beam_stage_tb: (PASS|FAIL)' $$log || echo "xbf_beam_stage_tb: FAIL: $$name printed no verdict"); \
	    echo "$$simulator: $$line"; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "beam_stage: FAIL: $$failed of $$runs runs failed, see $(BEAM_STAGE_DIR)"; exit 1; fi; \
	echo "beam_stage: PASS: $$runs runs"

review-beam-stage:
	@$(MAKE) --no-print-directory review-beam-stage-run

# ----------------------------------------------------------------------------
# failing cases
# ----------------------------------------------------------------------------
# Each changed merger must fail the bench. The last case holds the known
# outcome of a reset of lane 1 alone while the port beat holds lane 1 only.

review-beam-stage-cases: CHECK_DIR = $(REVIEW_DIR)
review-beam-stage-cases: $(REV100_SRC)/applied
	$(call expect_failure,beam_stage_port_load,$(MAKE) --no-print-directory review-beam-stage-run \
	  BEAM_STAGE_MERGER=tests/cases/beam_stage_port_load/xbf_merger.sv BEAM_STAGE_DIR=$(REVIEW_DIR)/cases/beam_stage_port_load,beam_stage: FAIL: [0-9]+ of 12 runs failed)
	$(call expect_failure,beam_stage_credit_spare,$(MAKE) --no-print-directory review-beam-stage-run \
	  BEAM_STAGE_MERGER=tests/cases/beam_stage_credit_spare/xbf_merger.sv BEAM_STAGE_DIR=$(REVIEW_DIR)/cases/beam_stage_credit_spare,beam_stage: FAIL: [0-9]+ of 12 runs failed)
	$(call expect_failure,beam_stage_skid_full,$(MAKE) --no-print-directory review-beam-stage-run \
	  BEAM_STAGE_MERGER=tests/cases/beam_stage_skid_full/xbf_merger.sv BEAM_STAGE_DIR=$(REVIEW_DIR)/cases/beam_stage_skid_full,beam_stage: FAIL: [0-9]+ of 12 runs failed)
	$(call expect_failure,beam_stage_lane1_alone,$(MAKE) --no-print-directory review-beam-stage-run \
	  BEAM_STAGE_CASES=lane1_alone BEAM_STAGE_DIR=$(REVIEW_DIR)/cases/beam_stage_lane1_alone,xbf_beam_stage_tb: FAIL: lane1_alone$(COMMA) [0-9]+ errors$(COMMA) first: beat valid 1 lanes 00)
	@echo "cases: 4 passed, 0 failed"

.PHONY: review-beam-stage review-beam-stage-run review-beam-stage-cases
