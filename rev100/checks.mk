# ============================================================================
# checks.mk : own checks of the speed grade's top revision
# ============================================================================

# ----------------------------------------------------------------------------
# inputs
# ----------------------------------------------------------------------------
REV100_CHECK_DIR      = $(BUILD_DIR)/checks-rev100
REV100_CHECK_RTL     ?= $(sort $(wildcard $(BUILD_DIR)/rev100/src/rtl/*.sv))
REV100_TOP_NETLIST   ?= $(BUILD_DIR)/xbf_top_100_rev/final.v
REV100_PART_NETLIST  ?= $(BUILD_DIR)/xbf_part_100_lp/final.v
REV100_FOURSTATE_SRC ?= $(BUILD_DIR)/rev100/src
BENCH_PHASE_CASE      = tests/cases/bench_axi_phase/bench_axi_phase.sv
REV100_FOURSTATE_LOG  = $(REV100_CHECK_DIR)/reset_core_four_state.$(notdir $(patsubst %/src,%,$(REV100_FOURSTATE_SRC))).log

# ----------------------------------------------------------------------------
# resets alone in traffic
# ----------------------------------------------------------------------------
# Each reset alone for 16 clk cycles, from an axi_clk edge and from the clk
# edge between two, with both streams, both output ports and the register
# port busy.
check-reset-traffic-rtl:
	@$(CHECK_ENV) python3 scripts/reset_check.py --traffic --top xbf_top --work $(REV100_CHECK_DIR)/reset_traffic_rtl \
	  $(REV100_CHECK_RTL) $(RTL_MODELS)

check-reset-traffic-gates:
	@$(CHECK_ENV) python3 scripts/reset_check.py --traffic --netlist --top xbf_top \
	  --work $(REV100_CHECK_DIR)/reset_traffic_gates $(REV100_TOP_NETLIST) $(REV100_PART_NETLIST) $(SRAM_MODELS)

check-cases-reset-traffic: CHECK_DIR = $(REV100_CHECK_DIR)
check-cases-reset-traffic:
	$(call expect_failure,reset_traffic_arready,$(CHECK_ENV) python3 scripts/reset_check.py --traffic --top xbf_top \
	  --work $(REV100_CHECK_DIR)/cases/reset_traffic_arready \
	  $(filter-out %/xbf_regs.sv,$(REV100_CHECK_RTL)) tests/cases/reset_traffic_arready/xbf_regs.sv $(RTL_MODELS),reset_check: FAIL: [0-9]+ problems in traffic around the resets of xbf_top$(COMMA) first: AXI read of 0x044 started in cycle [0-9]+ not accepted)
	@echo "cases: 1 passed, 0 failed"


.PHONY: check-reset-traffic-rtl check-reset-traffic-gates check-cases-reset-traffic

# ----------------------------------------------------------------------------
# testbench read after a core reset between axi_clk edges
# ----------------------------------------------------------------------------
# The small case must print, in both simulators, a full clk period between
# the axi_clk edge and the next clk edge and a lost read.
check-case-bench-phase:
	@mkdir -p $(REV100_CHECK_DIR)/bench_phase
	@rm -f $(REV100_CHECK_DIR)/bench_phase/*.log
	@timeout 300 $(CHECK_SIM) $(BENCH_PHASE_CASE) $(CHECK_SIM_TOP) bench_axi_phase \
	  > $(REV100_CHECK_DIR)/bench_phase/four_state.log 2>&1; true
	@timeout 600 verilator --binary --timing -Wno-fatal -j 4 --top-module bench_axi_phase \
	  -Mdir $(REV100_CHECK_DIR)/bench_phase/verilator -o sim $(BENCH_PHASE_CASE) \
	  > $(REV100_CHECK_DIR)/bench_phase/verilator.build.log 2>&1 \
	  && timeout 300 $(REV100_CHECK_DIR)/bench_phase/verilator/sim > $(REV100_CHECK_DIR)/bench_phase/verilator.log 2>&1; true
	@status=0; for simulator in four_state verilator; do \
	  log=$(REV100_CHECK_DIR)/bench_phase/$$simulator.log; \
	  touch $$log; sed -n 's/^bench_axi_phase: /'$$simulator': /p' $$log; \
	  if ! grep -q '^bench_axi_phase: clk edge after the axi_clk edge at offset 10.0 ns, axi_clk 0 at the read start' $$log; then \
	    echo "bench_phase: FAIL: $$simulator printed no offset of 10.0 ns, see $$log"; status=1; fi; \
	  if ! grep -q '^bench_axi_phase: read lost' $$log || grep -q '^bench_axi_phase: read accepted' $$log; then \
	    echo "bench_phase: FAIL: $$simulator did not report the read lost, see $$log"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then exit 1; fi
	@echo "bench_phase: PASS: the read started between axi_clk edges is lost in both simulators"

# The bench's own reset_core run in the four-state simulator stops at the
# window read of the second pass, which starts between axi_clk edges. The
# run passes only when its first error is that read, right after the first
# pass's window read.
check-reset-core-fourstate:
	@mkdir -p $(REV100_CHECK_DIR)
	@timeout $(CHECK_TIMEOUT) $(CHECK_SIM) -I$(REV100_FOURSTATE_SRC)/tb $(REV100_FOURSTATE_SRC)/model/xbf_model_pkg.sv \
	  $(REV100_FOURSTATE_SRC)/tb/xbf_tb.sv $(sort $(wildcard $(REV100_FOURSTATE_SRC)/rtl/*.sv)) \
	  $(wildcard $(REV100_FOURSTATE_SRC)/tb/models/*.v) $(CHECK_SIM_TOP) xbf_tb +test=reset_core +period_ns=10 \
	  > $(REV100_FOURSTATE_LOG) 2>&1; true
	@log=$(REV100_FOURSTATE_LOG); \
	grep -E '^(window read|ERROR|BENCH)' $$log | head -4; \
	before=$$(grep -B1 -m1 '^ERROR' $$log | head -1); \
	first=$$(grep -m1 '^ERROR' $$log); \
	if ! grep -q '^run reset_core' $$log; then \
	  echo "reset_core_four_state: FAIL: the run did not start, see $$log"; exit 1; \
	elif [ -z "$$first" ]; then \
	  echo "reset_core_four_state: FAIL: the run had no error, the known failure is gone, see $$log"; exit 1; \
	elif ! echo "$$first" | grep -Eq '^ERROR at [0-9.]+ ns, cycle [0-9]+: AXI read of 0x044 not accepted$$' \
	  || [ "$$before" != "window read in the first cycle after the core reset: response 2" ]; then \
	  echo "reset_core_four_state: FAIL: the run failed otherwise: $$first, see $$log"; exit 1; \
	fi
	@echo "reset_core_four_state: PASS: the run fails as known, at the second pass's window read"

# the same on release 3.1's RTL
check-reset-core-fourstate-lp: $(LP_SRC)/applied
	@$(MAKE) --no-print-directory check-reset-core-fourstate REV100_FOURSTATE_SRC=$(LP_SRC)

.PHONY: check-case-bench-phase check-reset-core-fourstate check-reset-core-fourstate-lp

# ----------------------------------------------------------------------------
# all checks
# ----------------------------------------------------------------------------
# The speed grade's own checks on the revision's top and the power-recovered
# grade's partition, then the revision's own: the placement repair census,
# each reset alone in traffic on the RTL and the routed netlists, and the
# socket against the power-recovered grade.
REV100_PART_SIGNOFF   = $(SIGNOFF_DIR)/xbf_part_100_lp
REV100_TOP_SIGNOFF    = $(SIGNOFF_DIR)/xbf_top_100_rev
REV100_SIGNOFF_CONFIG = signoff/xbf_top_100_rev.toml
REV100_OWN_STEPS      = repair-census-rev check-reset-traffic-rtl check-reset-traffic-gates socket-rev

checks-100-rev: $(REV100_SRC)/applied
	@$(MAKE) --no-print-directory checks-100 SPEED_CHECK_DIR=$(REV100_CHECK_DIR) SPEED_CHECK_SOURCES=$(REV100_SRC) \
	  SPEED_PART_DIR=$(P100LP_DIR) SPEED_TOP_DIR=$(T100R_DIR) \
	  SPEED_PART_SIGNOFF=$(REV100_PART_SIGNOFF) SPEED_TOP_SIGNOFF=$(REV100_TOP_SIGNOFF) \
	  SPEED_SIGNOFF_CONFIG=$(REV100_SIGNOFF_CONFIG)
	@scripts/run_steps.sh $(REV100_OWN_STEPS)

# ----------------------------------------------------------------------------
# socket
# ----------------------------------------------------------------------------
# The partition is the power-recovered grade's own database. The top keeps
# that grade's outline, rows, pins (supply pins among them) and macro places.
socket-rev: $(T100LP_DIR)/final.def $(T100R_DIR)/final.def
	@python3 scripts/def_unchanged.py --macros-only $(T100LP_DIR)/final.def $(T100R_DIR)/final.def
	@echo "socket: PASS: the revision keeps release 3.1's socket"

# ----------------------------------------------------------------------------
# full pass
# ----------------------------------------------------------------------------
# As lp-pass, on the revision's top around the power-recovered partition.
REV100_TOP_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/xbf_top_100_rev

rev100-pass: part100lp part100lp-gds top100rev top100rev-gds
	$(SIGNOFF) run signoff/xbf_part_100_lp.toml --out $(LP_PART_SIGNOFF_OUT) -j 8
	$(SIGNOFF) run signoff/xbf_top_100_rev.toml --out $(REV100_TOP_SIGNOFF_OUT) -j 8
	scripts/run_steps.sh checks-100-rev rev100-function

.PHONY: checks-100-rev socket-rev rev100-pass
