# ============================================================================
# metal.mk : patched sources and function checks of the metal change
# ============================================================================

# ----------------------------------------------------------------------------
# patched sources
# ----------------------------------------------------------------------------
# The rounding ECO's patched sources are copied, the testbench files of the
# metal change added whole, and its patches applied to the copy in sorted
# order.
METAL_SRC      = $(BUILD_DIR)/eco/metal/src
METAL_BUILD   ?= $(BUILD_DIR)/eco/metal
METAL_PATCHES  = $(sort $(shell find eco/metal -name '*.patch'))
METAL_ADDED    = $(sort $(wildcard eco/metal/tb/*.sv eco/metal/tb/*.svh))

$(METAL_SRC)/applied: $(ECO_SRC)/applied $(METAL_PATCHES) $(METAL_ADDED) eco/metal/metal.mk
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(METAL_SRC)/
	cp $(METAL_ADDED) $(METAL_SRC)/tb/
	for patch_file in $(METAL_PATCHES); do \
	  patch -d $(METAL_SRC) -p1 --forward --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	@touch $@

eco-metal-sources: $(METAL_SRC)/applied

.PHONY: eco-metal-sources

# ----------------------------------------------------------------------------
# verdict of a run
# ----------------------------------------------------------------------------
# PASS or FAIL from the last verdict line of a log, empty for a run that
# printed none (a crash or a time-out).
METAL_TIMEOUT         ?= 600
METAL_NETLIST_TIMEOUT ?= 1800

metal_verdict = $$(grep -E '^BENCH (PASS|FAIL)\s*$$' $(1) | tail -1 | awk '{print $$2}')

# ----------------------------------------------------------------------------
# port clamp alone
# ----------------------------------------------------------------------------
# Every merger word through the gates to the port, against the model.
METAL_SRC_RTL      = $(RTL:rtl/%=$(METAL_SRC)/rtl/%)
METAL_BENCH_MODELS = $(METAL_SRC)/tb/models/*.v

define metal_unit_bench
$(METAL_BUILD)/$(1)/sim: $(METAL_SRC)/applied
	@mkdir -p $(METAL_BUILD)/$(1)
	verilator --binary --timing -Wno-fatal -j 4 --top-module xbf_beam_clamp_tb -Mdir $(METAL_BUILD)/$(1) -o sim \
	  $(METAL_SRC)/model/xbf_model_pkg.sv $(METAL_SRC)/tb/xbf_beam_clamp_tb.sv $(2) $(METAL_BENCH_MODELS) \
	  > $(METAL_BUILD)/$(1).build.log 2>&1 || (tail -20 $(METAL_BUILD)/$(1).build.log; false)
endef

$(eval $(call metal_unit_bench,unit,$(METAL_SRC_RTL)))
$(eval $(call metal_unit_bench,unit_eco,$(ECO_RTL)))

eco-metal-unit: $(METAL_BUILD)/unit/sim
	timeout $(METAL_TIMEOUT) $(METAL_BUILD)/unit/sim > $(METAL_BUILD)/unit.log 2>&1 || true
	@grep -E '^(BENCH|[0-9]+ merger words)' $(METAL_BUILD)/unit.log
	@test "$(call metal_verdict,$(METAL_BUILD)/unit.log)" = PASS

.PHONY: eco-metal-unit

# ----------------------------------------------------------------------------
# testbench runs on the patched sources
# ----------------------------------------------------------------------------
# The bench of the metal change also builds with the rounding ECO's RTL, on
# which the clamp run must fail.
METAL_BENCH    = $(METAL_SRC)/model/xbf_model_pkg.sv $(METAL_SRC)/tb/xbf_tb.sv
ECO_METAL_RUN ?= clamp

define metal_bench
$(METAL_BUILD)/$(1)/sim: $(METAL_SRC)/applied
	@mkdir -p $(METAL_BUILD)/$(1)
	verilator --binary --timing -Wno-fatal -j 4 --top-module xbf_tb -Mdir $(METAL_BUILD)/$(1) -o sim -I$(METAL_SRC)/tb \
	  $(METAL_BENCH) $(2) $(METAL_BENCH_MODELS) > $(METAL_BUILD)/$(1).build.log 2>&1 \
	  || (tail -20 $(METAL_BUILD)/$(1).build.log; false)
endef

$(eval $(call metal_bench,bench,$(METAL_SRC_RTL)))
$(eval $(call metal_bench,bench_eco,$(ECO_RTL)))

eco-metal-run: $(METAL_BUILD)/bench/sim
	timeout $(METAL_TIMEOUT) $(METAL_BUILD)/bench/sim +test=$(ECO_METAL_RUN) > $(METAL_BUILD)/bench.$(ECO_METAL_RUN).log 2>&1 || true
	@grep -E '^(FIGURE|BENCH|clamp:)' $(METAL_BUILD)/bench.$(ECO_METAL_RUN).log
	@test "$(call metal_verdict,$(METAL_BUILD)/bench.$(ECO_METAL_RUN).log)" = PASS

# The unit test and the clamp run must fail on the rounding ECO's RTL for a
# part that leaves as -128, and pass on the metal change's.
eco-metal-test-checks: $(METAL_BUILD)/unit/sim $(METAL_BUILD)/unit_eco/sim $(METAL_BUILD)/bench/sim $(METAL_BUILD)/bench_eco/sim
	timeout $(METAL_TIMEOUT) $(METAL_BUILD)/unit_eco/sim > $(METAL_BUILD)/unit_eco.log 2>&1 || true
	@test "$(call metal_verdict,$(METAL_BUILD)/unit_eco.log)" = FAIL
	@grep -q '^ERROR: merger word' $(METAL_BUILD)/unit_eco.log
	timeout $(METAL_TIMEOUT) $(METAL_BUILD)/bench_eco/sim +test=clamp > $(METAL_BUILD)/bench_eco.clamp.log 2>&1 || true
	@test "$(call metal_verdict,$(METAL_BUILD)/bench_eco.clamp.log)" = FAIL
	@grep -q 'part 0x80 from -128, expected 0x81' $(METAL_BUILD)/bench_eco.clamp.log
	timeout $(METAL_TIMEOUT) $(METAL_BUILD)/bench/sim +test=clamp > $(METAL_BUILD)/bench.clamp.log 2>&1 || true
	@test "$(call metal_verdict,$(METAL_BUILD)/bench.clamp.log)" = PASS
	@echo "eco-metal checks: the unit test and the clamp run FAIL on the rounding ECO's RTL and the clamp run PASSES on the metal change's"

.PHONY: eco-metal-run eco-metal-test-checks

# ----------------------------------------------------------------------------
# testbench runs on netlists
# ----------------------------------------------------------------------------
# The final top netlist with the ECO partition's, in the four-state simulator
# with the kit's cell models. The clamp run must fail on the rounding ECO's
# top and pass on the metal change's, on which the workload must pass too.
METAL_TOP_NETLIST  ?= $(BUILD_DIR)/xbf_top_metal/final.v
METAL_ECO_NETLIST  ?= $(BUILD_DIR)/xbf_top_eco/final.v
METAL_PART_NETLIST ?= $(BUILD_DIR)/xbf_part_eco/final.v
METAL_NETLIST_DIR   = $(METAL_BUILD)/netlist

# name, top netlist, plusargs
define metal_netlist_run
	@mkdir -p $(METAL_NETLIST_DIR)
	@for netlist in $(2) $(METAL_PART_NETLIST); do \
	  test -f $$netlist || { echo "eco-metal-netlist-runs: FAIL: no netlist $$netlist"; exit 1; }; \
	done
	timeout $(METAL_NETLIST_TIMEOUT) $(CHECK_SIM) $(CHECK_SIM_NETLIST) $(CELL_DEFINES) $(CHECK_SIM_TOP) xbf_tb -I $(METAL_SRC)/tb \
	  $(CELL_MODELS) $(SRAM_MODELS) $(2) $(METAL_PART_NETLIST) $(METAL_BENCH) $(3) > $(METAL_NETLIST_DIR)/$(1).log 2>&1; \
	  echo $$? > $(METAL_NETLIST_DIR)/$(1).status
	@! grep -qx 124 $(METAL_NETLIST_DIR)/$(1).status || \
	  { echo "eco-metal-netlist-runs: FAIL: $(1) ran past $(METAL_NETLIST_TIMEOUT) s"; exit 1; }
endef

eco-metal-netlist-clamp-eco: $(METAL_SRC)/applied
	$(call metal_netlist_run,clamp_eco,$(METAL_ECO_NETLIST),+test=clamp)
	@test "$(call metal_verdict,$(METAL_NETLIST_DIR)/clamp_eco.log)" = FAIL || \
	  { echo "eco-metal-netlist-runs: FAIL: the clamp run does not fail on $(METAL_ECO_NETLIST)"; exit 1; }
	@grep -q 'part 0x80 from -128, expected 0x81' $(METAL_NETLIST_DIR)/clamp_eco.log
	@echo "clamp on $(METAL_ECO_NETLIST): BENCH FAIL, as expected"

eco-metal-netlist-clamp: $(METAL_SRC)/applied
	$(call metal_netlist_run,clamp,$(METAL_TOP_NETLIST),+test=clamp)
	@grep -E '^clamp:' $(METAL_NETLIST_DIR)/clamp.log || true
	@test "$(call metal_verdict,$(METAL_NETLIST_DIR)/clamp.log)" = PASS || \
	  { echo "eco-metal-netlist-runs: FAIL: the clamp run does not pass on $(METAL_TOP_NETLIST)"; exit 1; }
	@echo "clamp on $(METAL_TOP_NETLIST): BENCH PASS"

eco-metal-netlist-workload: $(METAL_SRC)/applied
	$(call metal_netlist_run,workload,$(METAL_TOP_NETLIST),+test=workload)
	@grep -E '^FIGURE (mvectors_per_s|beam_latency_cycles) ' $(METAL_NETLIST_DIR)/workload.log || \
	  { echo "eco-metal-netlist-runs: FAIL: the workload prints no throughput or latency figure"; exit 1; }
	@test "$(call metal_verdict,$(METAL_NETLIST_DIR)/workload.log)" = PASS || \
	  { echo "eco-metal-netlist-runs: FAIL: the workload does not pass on $(METAL_TOP_NETLIST)"; exit 1; }
	@echo "workload on $(METAL_TOP_NETLIST): BENCH PASS"

# The workload runs only once the clamp run has passed on the same netlist.
eco-metal-netlist-runs: eco-metal-netlist-clamp-eco eco-metal-netlist-clamp
	@$(MAKE) --no-print-directory eco-metal-netlist-workload
	@echo "eco-metal-netlist-runs: PASS"

.PHONY: eco-metal-netlist-runs eco-metal-netlist-clamp-eco eco-metal-netlist-clamp eco-metal-netlist-workload
