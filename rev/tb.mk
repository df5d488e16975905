# ============================================================================
# tb.mk : function checks of the base-layer revision
# ============================================================================

# ----------------------------------------------------------------------------
# verdict of a run
# ----------------------------------------------------------------------------
# PASS or FAIL from the last verdict line of a log, empty for a run that
# printed none (a crash or a time-out).
REV_TB_BUILD       ?= $(REV_BUILD)/tb
REV_TIMEOUT        ?= 600
REV_NETLIST_TIMEOUT ?= 1800

rev_verdict = $$(grep -E '^BENCH (PASS|FAIL)\s*$$' $(1) | tail -1 | awk '{print $$2}')

# ----------------------------------------------------------------------------
# beam port alone
# ----------------------------------------------------------------------------
# Every 16-bit sample of each lane forced on the merger's inputs, through the
# bypass and the lane buffer, against the model's port sample.
REV_UNIT_SOURCES = $(REV_SRC)/model/xbf_model_pkg.sv $(REV_SRC)/tb/xbf_beam_port_tb.sv

define rev_unit_bench
$(REV_TB_BUILD)/$(1)/sim: $(REV_SRC)/applied $(3)
	@mkdir -p $(REV_TB_BUILD)/$(1)
	verilator --binary --timing -Wno-fatal -j 4 --top-module xbf_beam_port_tb -Mdir $(REV_TB_BUILD)/$(1) -o sim \
	  $(REV_UNIT_SOURCES) $(2) $(REV_MODELS) > $(REV_TB_BUILD)/$(1).build.log 2>&1 \
	  || (tail -20 $(REV_TB_BUILD)/$(1).build.log; false)
endef

$(eval $(call rev_unit_bench,unit,$(REV_RTL)))
$(eval $(call rev_unit_bench,unit_eco,$(ECO_RTL),$(ECO_SRC)/applied))

rev-unit: $(REV_TB_BUILD)/unit/sim
	timeout $(REV_TIMEOUT) $(REV_TB_BUILD)/unit/sim > $(REV_TB_BUILD)/unit.log 2>&1 || true
	@grep -E '^(BENCH|lane [01] part|[0-9]+ lane samples)' $(REV_TB_BUILD)/unit.log
	@test "$(call rev_verdict,$(REV_TB_BUILD)/unit.log)" = PASS

.PHONY: rev-unit

# ----------------------------------------------------------------------------
# testbench runs on the patched sources
# ----------------------------------------------------------------------------
# The revision's bench also builds with the rounding ECO's RTL, on which the
# clamp run must fail, and with the metal change's, which clamps but keeps
# the reset timing of 1.1, on which reset_core must fail.
REV_RUN ?= clamp

define rev_tb_bench
$(REV_TB_BUILD)/$(1)/sim: $(REV_SRC)/applied $(3)
	@mkdir -p $(REV_TB_BUILD)/$(1)
	verilator --binary --timing -Wno-fatal -j 4 --top-module xbf_tb -Mdir $(REV_TB_BUILD)/$(1) -o sim -I$(REV_SRC)/tb \
	  $(REV_BENCH) $(2) $(REV_MODELS) > $(REV_TB_BUILD)/$(1).build.log 2>&1 \
	  || (tail -20 $(REV_TB_BUILD)/$(1).build.log; false)
endef

$(eval $(call rev_tb_bench,bench_eco,$(ECO_RTL),$(ECO_SRC)/applied))
$(eval $(call rev_tb_bench,bench_metal,$(METAL_SRC_RTL),$(METAL_SRC)/applied))

rev-run: $(REV_BUILD)/bench/sim
	@mkdir -p $(REV_TB_BUILD)
	timeout $(REV_TIMEOUT) $(REV_BUILD)/bench/sim +test=$(REV_RUN) > $(REV_TB_BUILD)/bench.$(REV_RUN).log 2>&1 || true
	@grep -E '^(FIGURE|BENCH|clamp:|vec_ready edges)' $(REV_TB_BUILD)/bench.$(REV_RUN).log
	@test "$(call rev_verdict,$(REV_TB_BUILD)/bench.$(REV_RUN).log)" = PASS

# The unit test and the clamp run must fail on the rounding ECO's RTL for a
# part that leaves as -128 and pass on the revision's. reset_core must fail
# on the metal change's RTL, whose core reset is one cycle earlier.
rev-test-checks: $(REV_TB_BUILD)/unit/sim $(REV_TB_BUILD)/unit_eco/sim $(REV_BUILD)/bench/sim \
                 $(REV_TB_BUILD)/bench_eco/sim $(REV_TB_BUILD)/bench_metal/sim
	timeout $(REV_TIMEOUT) $(REV_TB_BUILD)/unit_eco/sim > $(REV_TB_BUILD)/unit_eco.log 2>&1 || true
	@test "$(call rev_verdict,$(REV_TB_BUILD)/unit_eco.log)" = FAIL
	@grep -q 'left as 0x80, expected 0x81' $(REV_TB_BUILD)/unit_eco.log
	timeout $(REV_TIMEOUT) $(REV_TB_BUILD)/unit/sim > $(REV_TB_BUILD)/unit.log 2>&1 || true
	@test "$(call rev_verdict,$(REV_TB_BUILD)/unit.log)" = PASS
	timeout $(REV_TIMEOUT) $(REV_TB_BUILD)/bench_eco/sim +test=clamp > $(REV_TB_BUILD)/bench_eco.clamp.log 2>&1 || true
	@test "$(call rev_verdict,$(REV_TB_BUILD)/bench_eco.clamp.log)" = FAIL
	@grep -q 'part 0x80 from -128, expected 0x81' $(REV_TB_BUILD)/bench_eco.clamp.log
	timeout $(REV_TIMEOUT) $(REV_BUILD)/bench/sim +test=clamp > $(REV_TB_BUILD)/bench.clamp.log 2>&1 || true
	@test "$(call rev_verdict,$(REV_TB_BUILD)/bench.clamp.log)" = PASS
	timeout $(REV_TIMEOUT) $(REV_TB_BUILD)/bench_metal/sim +test=reset_core > $(REV_TB_BUILD)/bench_metal.reset_core.log 2>&1 || true
	@test "$(call rev_verdict,$(REV_TB_BUILD)/bench_metal.reset_core.log)" = FAIL
	@grep -q 'vec_ready high 3 cycles after the core reset, expected first after 4' $(REV_TB_BUILD)/bench_metal.reset_core.log
	timeout $(REV_TIMEOUT) $(REV_BUILD)/bench/sim +test=reset_core > $(REV_TB_BUILD)/bench.reset_core.log 2>&1 || true
	@test "$(call rev_verdict,$(REV_TB_BUILD)/bench.reset_core.log)" = PASS
	@echo "rev checks: the unit test and the clamp run FAIL on the rounding ECO's RTL, reset_core FAILS on the metal change's, and all three PASS on the revision's"

.PHONY: rev-run rev-test-checks

# ----------------------------------------------------------------------------
# random start state
# ----------------------------------------------------------------------------
# Every register and memory bit starts random, and with +cold_start both
# resets last exactly their minimum lengths from time zero with test_mode
# low, so the synchronizers and reset stages are flushed by the resets alone.
REV_RANDOM_RUNS  ?= rounding dump_stall update_off beam_stall malformed random reset_core reset_axi \
                    reset_sweep registers weights restart clamp
REV_RANDOM_SEEDS ?= 1 2

$(REV_TB_BUILD)/random_start/sim: $(REV_SRC)/applied
	@mkdir -p $(REV_TB_BUILD)/random_start
	verilator --binary --timing -Wno-fatal -j 4 --x-initial unique --x-assign unique --top-module xbf_tb \
	  -Mdir $(REV_TB_BUILD)/random_start -o sim -I$(REV_SRC)/tb $(REV_BENCH) $(REV_RTL) $(REV_MODELS) \
	  > $(REV_TB_BUILD)/random_start.build.log 2>&1 || (tail -20 $(REV_TB_BUILD)/random_start.build.log; false)

rev-random-start: $(REV_TB_BUILD)/random_start/sim
	@failed=0; for seed in $(REV_RANDOM_SEEDS); do for run in $(REV_RANDOM_RUNS); do \
	  log=$(REV_TB_BUILD)/random_start.$$run.$$seed.log; \
	  timeout $(REV_TIMEOUT) $(REV_TB_BUILD)/random_start/sim +test=$$run +seed=$$seed +cold_start \
	    +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)\s*$$' $$log | tail -1 | awk '{print $$2}'); \
	  echo "random start, seed $$seed, $$run: $${verdict:-no verdict}"; \
	  test "$$verdict" = PASS || failed=1; \
	done; done; test $$failed = 0

.PHONY: rev-random-start

# With +cold_reset=0 both ports rise before the first clk edge, so no region
# is ever reset and registers must fail on its random start state. Seed 1
# trips a bank assertion in the first cycle and seed 3 reads CTRL as 1. Both
# seeds must pass with the full resets.
REV_CASE_ASSERTION = Assertion failed in xbf_tb.dut.u_bank2.a_out_free
REV_CASE_CTRL      = read of 0x004: 0x00000001 resp 0, expected 0x00000000

# seed, line the failure must print
define rev_random_case
	timeout $(REV_TIMEOUT) $(REV_TB_BUILD)/random_start/sim +test=registers +seed=$(1) +cold_start +cold_reset=0 \
	  +verilator+rand+reset+2 +verilator+seed+$(1) > $(REV_TB_BUILD)/random_case.$(1).log 2>&1 || true
	@verdict=$(call rev_verdict,$(REV_TB_BUILD)/random_case.$(1).log); \
	  test "$$verdict" = FAIL || { test -z "$$verdict" && grep -q 'Assertion failed in' $(REV_TB_BUILD)/random_case.$(1).log; } || \
	  { echo "rev-random-start-case: FAIL: seed $(1) without a reset ends $${verdict:-with no verdict and no failed assertion}"; exit 1; }
	@grep -m1 -F '$(2)' $(REV_TB_BUILD)/random_case.$(1).log || \
	  { echo "rev-random-start-case: FAIL: seed $(1) without a reset fails, but not with '$(2)'"; exit 1; }
	timeout $(REV_TIMEOUT) $(REV_TB_BUILD)/random_start/sim +test=registers +seed=$(1) +cold_start \
	  +verilator+rand+reset+2 +verilator+seed+$(1) > $(REV_TB_BUILD)/random_case.$(1).full.log 2>&1 || true
	@test "$(call rev_verdict,$(REV_TB_BUILD)/random_case.$(1).full.log)" = PASS || \
	  { echo "rev-random-start-case: FAIL: seed $(1) does not pass with the full resets"; exit 1; }
endef

rev-random-start-case: $(REV_TB_BUILD)/random_start/sim
	$(call rev_random_case,1,$(REV_CASE_ASSERTION))
	$(call rev_random_case,3,$(REV_CASE_CTRL))
	@echo "rev-random-start-case: registers FAILS at seeds 1 and 3 without a reset and PASSES with the full resets"

.PHONY: rev-random-start-case

# ----------------------------------------------------------------------------
# testbench runs on netlists
# ----------------------------------------------------------------------------
# The final top netlist with the ECO partition's, in the four-state simulator
# with the kit's cell models. The clamp run must fail on the rounding ECO's
# top and pass on the revision's, on which the workload must pass too.
REV_TOP_NETLIST  ?= $(BUILD_DIR)/xbf_top_rev/final.v
REV_ECO_NETLIST  ?= $(BUILD_DIR)/xbf_top_eco/final.v
REV_PART_NETLIST ?= $(BUILD_DIR)/xbf_part_eco/final.v
REV_NETLIST_DIR   = $(REV_TB_BUILD)/netlist
REV_LATENCY_LIMIT = 8

# name, top netlist, plusargs
define rev_netlist_run
	@mkdir -p $(REV_NETLIST_DIR)
	@for netlist in $(2) $(REV_PART_NETLIST); do \
	  test -f $$netlist || { echo "rev-netlist-runs: FAIL: no netlist $$netlist"; exit 1; }; \
	done
	timeout $(REV_NETLIST_TIMEOUT) $(CHECK_SIM) $(CHECK_SIM_NETLIST) $(CELL_DEFINES) $(CHECK_SIM_TOP) xbf_tb -I $(REV_SRC)/tb \
	  $(CELL_MODELS) $(SRAM_MODELS) $(2) $(REV_PART_NETLIST) $(REV_BENCH) $(3) > $(REV_NETLIST_DIR)/$(1).log 2>&1; \
	  echo $$? > $(REV_NETLIST_DIR)/$(1).status
	@! grep -qx 124 $(REV_NETLIST_DIR)/$(1).status || \
	  { echo "rev-netlist-runs: FAIL: $(1) ran past $(REV_NETLIST_TIMEOUT) s"; exit 1; }
endef

rev-netlist-clamp-eco: $(REV_SRC)/applied
	$(call rev_netlist_run,clamp_eco,$(REV_ECO_NETLIST),+test=clamp)
	@test "$(call rev_verdict,$(REV_NETLIST_DIR)/clamp_eco.log)" = FAIL || \
	  { echo "rev-netlist-runs: FAIL: the clamp run does not fail on $(REV_ECO_NETLIST)"; exit 1; }
	@grep -q 'part 0x80 from -128, expected 0x81' $(REV_NETLIST_DIR)/clamp_eco.log || \
	  { echo "rev-netlist-runs: FAIL: the clamp run on $(REV_ECO_NETLIST) fails, but not on a part of -128"; exit 1; }
	@echo "clamp on $(REV_ECO_NETLIST): BENCH FAIL, as expected"

rev-netlist-clamp: $(REV_SRC)/applied
	$(call rev_netlist_run,clamp,$(REV_TOP_NETLIST),+test=clamp)
	@grep -E '^clamp:' $(REV_NETLIST_DIR)/clamp.log || true
	@test "$(call rev_verdict,$(REV_NETLIST_DIR)/clamp.log)" = PASS || \
	  { echo "rev-netlist-runs: FAIL: the clamp run does not pass on $(REV_TOP_NETLIST)"; exit 1; }
	@echo "clamp on $(REV_TOP_NETLIST): BENCH PASS"

rev-netlist-workload: $(REV_SRC)/applied
	$(call rev_netlist_run,workload,$(REV_TOP_NETLIST),+test=workload)
	@grep -E '^FIGURE (mvectors_per_s|beam_latency_cycles) ' $(REV_NETLIST_DIR)/workload.log || \
	  { echo "rev-netlist-runs: FAIL: the workload prints no throughput or latency figure"; exit 1; }
	@awk '/^FIGURE beam_latency_cycles / { seen = 1; if ($$3 > $(REV_LATENCY_LIMIT)) bad = 1 } \
	  END { exit !(seen && !bad) }' $(REV_NETLIST_DIR)/workload.log || \
	  { echo "rev-netlist-runs: FAIL: beam latency over $(REV_LATENCY_LIMIT) cycles"; exit 1; }
	@test "$(call rev_verdict,$(REV_NETLIST_DIR)/workload.log)" = PASS || \
	  { echo "rev-netlist-runs: FAIL: the workload does not pass on $(REV_TOP_NETLIST)"; exit 1; }
	@echo "workload on $(REV_TOP_NETLIST): BENCH PASS"

# The workload runs only once the clamp run has passed on the same netlist.
rev-netlist-runs: rev-netlist-clamp-eco rev-netlist-clamp
	@$(MAKE) --no-print-directory rev-netlist-workload
	@echo "rev-netlist-runs: PASS"

.PHONY: rev-netlist-runs rev-netlist-clamp-eco rev-netlist-clamp rev-netlist-workload
