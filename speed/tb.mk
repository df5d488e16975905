# ============================================================================
# tb.mk : function checks of the 100 MHz speed grade
# ============================================================================

# ----------------------------------------------------------------------------
# inputs
# ----------------------------------------------------------------------------
SPEED_TB_BUILD       ?= $(SPEED_BUILD)/tb
SPEED_DESIGN          = designs/xbf_top_100.json
SPEED_PERIOD_NS       = 10
SPEED_PERIOD          = +period_ns=$(SPEED_PERIOD_NS)
SPEED_BENCH           = $(SPEED_SRC)/model/xbf_model_pkg.sv $(SPEED_SRC)/tb/xbf_tb.sv
SPEED_UNIT_SOURCES    = $(SPEED_SRC)/model/xbf_model_pkg.sv $(SPEED_SRC)/tb/xbf_beam_port_tb.sv
SPEED_TB_RTL         ?= $(SPEED_RTL)
SPEED_SEED_FILE      ?= tests/random_start_seeds.txt
SPEED_TOP_NETLIST    ?= $(BUILD_DIR)/xbf_top_100/final.v
SPEED_PART_NETLIST   ?= $(BUILD_DIR)/xbf_part_100/final.v
SPEED_NETLIST_DIR     = $(SPEED_TB_BUILD)/netlist
SPEED_MARKER_FILTER  ?= flow/xbf_top_metal/markers.py

# figures of the workload on the netlists
SPEED_LATENCY_CYCLES  = 6
SPEED_MVECTORS        = 160

# ----------------------------------------------------------------------------
# verdict of a run
# ----------------------------------------------------------------------------
# The revision's verdict, kept only when the run's first line shows the
# speed grade's period. A bench that ignored the plusarg would run at 12.5 ns.
speed_verdict = $$(awk '/^run .*clock period/ && $$(NF-1) == $(SPEED_PERIOD_NS) { found = 1 } END { exit !found }' $(1) \
  && echo $(call rev_verdict,$(1)))

# ----------------------------------------------------------------------------
# builds
# ----------------------------------------------------------------------------
# The stamp holds the RTL list and every source, so a build on other RTL
# (SPEED_TB_RTL) and the next build on the speed grade's own each start anew.
$(SPEED_TB_BUILD)/sources.sum: $(SPEED_SRC)/applied $(SPEED_TB_RTL) \
  $(wildcard $(SPEED_SRC)/model/*.sv $(SPEED_SRC)/tb/*.sv $(SPEED_SRC)/tb/*.svh $(SPEED_SRC)/tb/models/*.v) FORCE
	@STAMP_TEXT="$(SPEED_TB_RTL)" $(STAMP) $@ $(filter-out FORCE,$^)

# name, top module, bench sources, further options
define speed_tb_build
$(SPEED_TB_BUILD)/$(1)/sim: $(SPEED_TB_BUILD)/sources.sum
	@mkdir -p $(SPEED_TB_BUILD)/$(1)
	verilator --binary --timing -Wno-fatal -j 4 $(4) --top-module $(2) -Mdir $(SPEED_TB_BUILD)/$(1) -o sim \
	  -I$(SPEED_SRC)/tb $(3) $(SPEED_TB_RTL) $(SPEED_MODELS) > $(SPEED_TB_BUILD)/$(1).build.log 2>&1 \
	  || (tail -20 $(SPEED_TB_BUILD)/$(1).build.log; false)
endef

$(eval $(call speed_tb_build,unit,xbf_beam_port_tb,$(SPEED_UNIT_SOURCES)))
$(eval $(call speed_tb_build,bench,xbf_tb,$(SPEED_BENCH)))
$(eval $(call speed_tb_build,random_start,xbf_tb,$(SPEED_BENCH),--x-initial unique --x-assign unique))

speed-bench: $(SPEED_TB_BUILD)/unit/sim $(SPEED_TB_BUILD)/bench/sim $(SPEED_TB_BUILD)/random_start/sim

.PHONY: speed-bench

# ----------------------------------------------------------------------------
# beam port alone
# ----------------------------------------------------------------------------
# The unit bench has a fixed 10 ns clock of its own and prints no period, so
# the plusarg changes nothing there.
speed-unit: $(SPEED_TB_BUILD)/unit/sim
	timeout $(REV_TIMEOUT) $(SPEED_TB_BUILD)/unit/sim $(SPEED_PERIOD) > $(SPEED_TB_BUILD)/unit.log 2>&1 || true
	@grep -E '^(BENCH|lane [01] part|[0-9]+ lane samples)' $(SPEED_TB_BUILD)/unit.log
	@test "$(call rev_verdict,$(SPEED_TB_BUILD)/unit.log)" = PASS

.PHONY: speed-unit

# ----------------------------------------------------------------------------
# runs of the design file
# ----------------------------------------------------------------------------
# A run's plusargs are joined by commas, so that each is one word in make.
SPEED_DESIGN_RUNS = $(shell python3 -c 'import json, sys; \
  print(" ".join(run.replace(" ", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(SPEED_DESIGN))
SPEED_RUNS        = $(SPEED_DESIGN_RUNS) +test=clamp +test=workload

speed-runs: $(SPEED_TB_BUILD)/bench/sim
	@test -n "$(SPEED_DESIGN_RUNS)" || { echo "speed-runs: FAIL: no runs in $(SPEED_DESIGN)"; exit 1; }
	@failed=0; for run in $(SPEED_RUNS); do \
	  plusargs=$$(echo $$run | tr , ' '); \
	  log=$(SPEED_TB_BUILD)/bench.$$(echo $$run | sed 's/+test=//; s/,+/./g; s/=//g').log; \
	  timeout $(REV_TIMEOUT) $(SPEED_TB_BUILD)/bench/sim $$plusargs $(SPEED_PERIOD) > $$log 2>&1; \
	  verdict=$(call speed_verdict,$$log); \
	  printf '%-24s %s\n' "$$plusargs" "$${verdict:+BENCH }$${verdict:-no verdict at $(SPEED_PERIOD_NS) ns}"; \
	  test "$$verdict" = PASS || failed=1; \
	done; test $$failed = 0
	@grep -E '^FIGURE (mvectors_per_s|beam_latency_cycles) ' $(SPEED_TB_BUILD)/bench.workload.log
	@echo "speed-runs: $(words $(SPEED_RUNS)) runs at $(SPEED_PERIOD_NS) ns, BENCH PASS"

.PHONY: speed-runs

# ----------------------------------------------------------------------------
# random start state
# ----------------------------------------------------------------------------
# The runs of the revision's random start, at the seeds of the list, each of
# which fails on a run of its line without a reset.
SPEED_RANDOM_RUNS ?= $(REV_RANDOM_RUNS)
SPEED_SEED_RUNS    = $(shell sed 's/\#.*//' $(SPEED_SEED_FILE) | awk 'NF { print $$1 ":" $$2 }')
SPEED_SEEDS        = $(shell sed 's/\#.*//' $(SPEED_SEED_FILE) | awk 'NF && !seen[$$1]++ { print $$1 }')

speed-random-start: $(SPEED_TB_BUILD)/random_start/sim $(SPEED_SEED_FILE)
	@test -n "$(SPEED_SEEDS)" || { echo "speed-random-start: FAIL: no seeds in $(SPEED_SEED_FILE)"; exit 1; }
	@failed=0; for seed in $(SPEED_SEEDS); do for run in $(SPEED_RANDOM_RUNS); do \
	  log=$(SPEED_TB_BUILD)/random_start.$$run.$$seed.log; \
	  timeout $(REV_TIMEOUT) $(SPEED_TB_BUILD)/random_start/sim +test=$$run +seed=$$seed +cold_start $(SPEED_PERIOD) \
	    +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
	  verdict=$(call speed_verdict,$$log); \
	  echo "random start, seed $$seed, $$run: $${verdict:-no verdict at $(SPEED_PERIOD_NS) ns}"; \
	  test "$$verdict" = PASS || failed=1; \
	done; done; test $$failed = 0

# Each seed of the list must fail its run with +cold_reset=0, where no region
# is ever reset, and pass it with the full resets. A failed assertion ends a
# run without a verdict and counts as a failure, a time-out does not.
speed-random-start-case: $(SPEED_TB_BUILD)/random_start/sim $(SPEED_SEED_FILE)
	@test -n "$(SPEED_SEED_RUNS)" || { echo "speed-random-start-case: FAIL: no seeds in $(SPEED_SEED_FILE)"; exit 1; }
	@failed=0; for pair in $(SPEED_SEED_RUNS); do \
	  seed=$${pair%%:*}; run=$${pair#*:}; \
	  base=$(SPEED_TB_BUILD)/random_case.$$run.$$seed; \
	  timeout $(REV_TIMEOUT) $(SPEED_TB_BUILD)/random_start/sim +test=$$run +seed=$$seed +cold_start +cold_reset=0 \
	    $(SPEED_PERIOD) +verilator+rand+reset+2 +verilator+seed+$$seed > $$base.log 2>&1; \
	  verdict=$(call speed_verdict,$$base.log); \
	  if test "$$verdict" = FAIL || { test -z "$$verdict" && grep -q 'Assertion failed in' $$base.log; }; then \
	    echo "seed $$seed, $$run, no reset: fails, $$(grep -m1 -E '^ERROR|Assertion failed in' $$base.log)"; \
	  else \
	    echo "seed $$seed, $$run, no reset: FAIL: ends $${verdict:+BENCH }$${verdict:-with no verdict and no failed assertion}"; failed=1; \
	  fi; \
	  timeout $(REV_TIMEOUT) $(SPEED_TB_BUILD)/random_start/sim +test=$$run +seed=$$seed +cold_start \
	    $(SPEED_PERIOD) +verilator+rand+reset+2 +verilator+seed+$$seed > $$base.full.log 2>&1; \
	  verdict=$(call speed_verdict,$$base.full.log); \
	  echo "seed $$seed, $$run, full resets: $${verdict:+BENCH }$${verdict:-no verdict at $(SPEED_PERIOD_NS) ns}"; \
	  test "$$verdict" = PASS || failed=1; \
	done; test $$failed = 0
	@echo "speed-random-start-case: every seed of $(SPEED_SEED_FILE) FAILS without a reset and PASSES with the full resets"

.PHONY: speed-random-start speed-random-start-case

# ----------------------------------------------------------------------------
# testbench runs on netlists
# ----------------------------------------------------------------------------
# The routed top and partition of the speed grade, in the four-state
# simulator with the kit's cell models.

# name, plusargs
define speed_netlist_run
	@mkdir -p $(SPEED_NETLIST_DIR)
	@for netlist in $(SPEED_TOP_NETLIST) $(SPEED_PART_NETLIST); do \
	  test -f $$netlist || { echo "speed-netlist-runs: FAIL: no netlist $$netlist"; exit 1; }; \
	done
	timeout $(REV_NETLIST_TIMEOUT) $(CHECK_SIM) $(CHECK_SIM_NETLIST) $(CELL_DEFINES) $(CHECK_SIM_TOP) xbf_tb -I $(SPEED_SRC)/tb \
	  $(CELL_MODELS) $(SRAM_MODELS) $(SPEED_TOP_NETLIST) $(SPEED_PART_NETLIST) $(SPEED_BENCH) $(2) $(SPEED_PERIOD) \
	  > $(SPEED_NETLIST_DIR)/$(1).log 2>&1; echo $$? > $(SPEED_NETLIST_DIR)/$(1).status
	@! grep -qx 124 $(SPEED_NETLIST_DIR)/$(1).status || \
	  { echo "speed-netlist-runs: FAIL: $(1) ran past $(REV_NETLIST_TIMEOUT) s"; exit 1; }
endef

speed-netlist-clamp: $(SPEED_SRC)/applied
	$(call speed_netlist_run,clamp,+test=clamp)
	@grep -E '^clamp:' $(SPEED_NETLIST_DIR)/clamp.log || true
	@test "$(call speed_verdict,$(SPEED_NETLIST_DIR)/clamp.log)" = PASS || \
	  { echo "speed-netlist-runs: FAIL: the clamp run does not pass on $(SPEED_TOP_NETLIST) at $(SPEED_PERIOD_NS) ns"; exit 1; }
	@echo "clamp on $(SPEED_TOP_NETLIST): BENCH PASS"

# The bench prints vectors per cycle times 80, so 160 is two vectors a cycle,
# which is 200 M vectors/s at 10 ns.
speed-netlist-workload: $(SPEED_SRC)/applied
	$(call speed_netlist_run,workload,+test=workload)
	@grep -E '^FIGURE (mvectors_per_s|beam_latency_cycles) ' $(SPEED_NETLIST_DIR)/workload.log || \
	  { echo "speed-netlist-runs: FAIL: the workload prints no throughput or latency figure"; exit 1; }
	@awk '/^FIGURE beam_latency_cycles / { latency = $$3 } /^FIGURE mvectors_per_s / { rate = $$3 } \
	  END { exit !(latency != "" && latency == $(SPEED_LATENCY_CYCLES) && rate != "" && rate == $(SPEED_MVECTORS)) }' \
	  $(SPEED_NETLIST_DIR)/workload.log || \
	  { echo "speed-netlist-runs: FAIL: the workload does not print beam_latency_cycles $(SPEED_LATENCY_CYCLES) and mvectors_per_s $(SPEED_MVECTORS)"; exit 1; }
	@test "$(call speed_verdict,$(SPEED_NETLIST_DIR)/workload.log)" = PASS || \
	  { echo "speed-netlist-runs: FAIL: the workload does not pass on $(SPEED_TOP_NETLIST) at $(SPEED_PERIOD_NS) ns"; exit 1; }
	@echo "workload on $(SPEED_TOP_NETLIST): BENCH PASS"

# The workload runs only once the clamp run has passed on the same netlist.
speed-netlist-runs: speed-netlist-clamp
	@$(MAKE) --no-print-directory speed-netlist-workload
	@echo "speed-netlist-runs: PASS"

.PHONY: speed-netlist-runs speed-netlist-clamp speed-netlist-workload

# ----------------------------------------------------------------------------
# failing cases
# ----------------------------------------------------------------------------
# Marks of a branch net at a partition pin. The filter must reject a mark on
# the neighbouring pin, on another net's wire beside the pin and on another
# partition, and accept marks on the pin's own metal and on li1.
SPEED_MARKER_CASE = tests/cases/route_markers_pin

speed-check-cases: CHECK_DIR = $(SPEED_BUILD)/checks
speed-check-cases:
	$(call expect_failure,route_markers_pin,python3 $(SPEED_MARKER_FILTER) --report $(SPEED_MARKER_CASE)/drc.rpt \
	  --def $(SPEED_MARKER_CASE)/layout.def --anchors $(SPEED_MARKER_CASE)/anchors.txt,markers: FAIL: 3 other markers$(COMMA) first Metal Spacing on met2 \(net:kept iterm:u_part0/vec_data\[1\]\))
	@echo "case route_markers_pin_own"
	@mkdir -p $(CHECK_DIR)/cases
	@python3 $(SPEED_MARKER_FILTER) --report $(SPEED_MARKER_CASE)/own.rpt --def $(SPEED_MARKER_CASE)/layout.def \
	  --anchors $(SPEED_MARKER_CASE)/anchors.txt > $(CHECK_DIR)/cases/route_markers_pin_own.log 2>&1 || \
	  { cat $(CHECK_DIR)/cases/route_markers_pin_own.log; echo "case route_markers_pin_own: FAIL: the check failed"; exit 1; }
	@grep -x 'markers: 3 of 3 are marks of branch nets on their own pins' $(CHECK_DIR)/cases/route_markers_pin_own.log || \
	  { cat $(CHECK_DIR)/cases/route_markers_pin_own.log; echo "case route_markers_pin_own: FAIL: not every mark was accepted"; exit 1; }
	@echo "cases: 2 passed, 0 failed"

.PHONY: speed-check-cases

# ----------------------------------------------------------------------------
# function
# ----------------------------------------------------------------------------
SPEED_FUNCTION_STEPS ?= speed-unit speed-runs speed-random-start speed-random-start-case speed-netlist-runs \
                        speed-check-cases

speed-function: $(SPEED_FUNCTION_STEPS)

.PHONY: speed-function
