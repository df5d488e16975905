# ============================================================================
# eco.mk : patched sources and function checks of the rounding ECO
# ============================================================================

# ----------------------------------------------------------------------------
# patched sources
# ----------------------------------------------------------------------------
# The frozen RTL, model and testbench are copied, the testbench files of the
# ECO added whole, and every patch applied to the copy. The copy is made again
# whenever a patch, an added file or a frozen source changes.
ECO_SRC       = $(BUILD_DIR)/eco/src
ECO_BUILD    ?= $(BUILD_DIR)/eco
ECO_PATCHES   = $(sort $(shell find eco -name '*.patch' -not -path 'eco/metal/*'))
ECO_ADDED     = $(sort $(wildcard eco/tb/*.sv eco/tb/*.svh))
ECO_FROZEN    = $(sort $(shell find rtl model tb -type f))

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_ADDED) $(ECO_FROZEN) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	cp $(ECO_ADDED) $(ECO_SRC)/tb/
	for patch_file in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	@touch $@

eco-sources: $(ECO_SRC)/applied

.PHONY: eco-sources

# ----------------------------------------------------------------------------
# output stage alone
# ----------------------------------------------------------------------------
# Every sum of each part at every shift against the model's sample.
ECO_UNIT_SOURCES = $(ECO_SRC)/model/xbf_model_pkg.sv $(ECO_SRC)/tb/xbf_beam_output_tb.sv

define eco_unit_bench
$(ECO_BUILD)/$(1)/sim: $(ECO_SRC)/applied $(2)
	@mkdir -p $(ECO_BUILD)/$(1)
	verilator --binary --timing -Wno-fatal -j 4 --top-module xbf_beam_output_tb -Mdir $(ECO_BUILD)/$(1) -o sim \
	  $(ECO_UNIT_SOURCES) $(2) > $(ECO_BUILD)/$(1).build.log 2>&1 || (tail -20 $(ECO_BUILD)/$(1).build.log; false)
endef

$(eval $(call eco_unit_bench,unit,$(ECO_SRC)/rtl/xbf_beam_output.sv))
$(eval $(call eco_unit_bench,unit_frozen,rtl/xbf_beam_output.sv))

eco-unit: $(ECO_BUILD)/unit/sim
	$(ECO_BUILD)/unit/sim > $(ECO_BUILD)/unit.log 2>&1 || (tail -5 $(ECO_BUILD)/unit.log; false)
	@grep -v '^- ' $(ECO_BUILD)/unit.log | tail -2
	@grep -v '^- ' $(ECO_BUILD)/unit.log | tail -1 | grep -qx 'BENCH PASS'

# synthesis of the patched and the frozen stage alone, timed without wires
ECO_OUTPUT_SDC = eco/xbf_beam_output.sdc
STA           ?= sta

define eco_output_synth
$(ECO_BUILD)/$(1)/synth.v: $(ECO_SRC)/applied $(ECO_OUTPUT_SDC) tools/synth.tcl tools/tools.mk
	@mkdir -p $(ECO_BUILD)/$(1)
	SYNTH_TOP=xbf_beam_output SYNTH_RTL=$(2)/xbf_beam_output.sv SYNTH_LIBRARY=$(2) SYNTH_SDC=$(ECO_OUTPUT_SDC) SYNTH_KEEP= \
	  SYNTH_LIBS="$(LIB_SLOW)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	  SYNTH_NETLIST=$$@ SYNTH_HINTS=$(ECO_BUILD)/$(1)/hints \
	  $(SYNTH) > $(ECO_BUILD)/$(1)/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/$(1)/synth.log; false)

$(ECO_BUILD)/$(1)/timing.rpt: $(ECO_BUILD)/$(1)/synth.v eco/output_timing.tcl
	ECO_NETLIST=$$< ECO_SDC=$(ECO_OUTPUT_SDC) $(STA) -no_init -exit eco/output_timing.tcl > $$@ 2>&1 \
	  || (tail -20 $$@; false)
	@echo "$(1):" $$$$(grep -E '^(cells|area)' $(ECO_BUILD)/$(1)/synth.log) $$$$(grep -E '^stage' $$@)
endef

$(eval $(call eco_output_synth,output_synth,$(ECO_SRC)/rtl))
$(eval $(call eco_output_synth,output_synth_frozen,rtl))

eco-output-synth: $(ECO_BUILD)/output_synth/timing.rpt $(ECO_BUILD)/output_synth_frozen/timing.rpt

.PHONY: eco-unit eco-output-synth

# ----------------------------------------------------------------------------
# testbench runs on the patched sources
# ----------------------------------------------------------------------------
ECO_RTL          = $(RTL:rtl/%=$(ECO_SRC)/rtl/%)
ECO_BENCH_MODELS = $(ECO_SRC)/tb/models/*.v
ECO_BENCH        = $(ECO_SRC)/model/xbf_model_pkg.sv $(ECO_SRC)/tb/xbf_tb.sv
ECO_RUN         ?= rounding

define eco_bench
$(ECO_BUILD)/$(1)/sim: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BUILD)/$(1)
	verilator --binary --timing -Wno-fatal -j 4 --top-module xbf_tb -Mdir $(ECO_BUILD)/$(1) -o sim -I$(ECO_SRC)/tb \
	  $(ECO_BENCH) $(2) $(ECO_BENCH_MODELS) > $(ECO_BUILD)/$(1).build.log 2>&1 || (tail -20 $(ECO_BUILD)/$(1).build.log; false)
endef

$(eval $(call eco_bench,bench,$(ECO_RTL)))
$(eval $(call eco_bench,bench_frozen,$(RTL)))

eco-run: $(ECO_BUILD)/bench/sim
	$(ECO_BUILD)/bench/sim +test=$(ECO_RUN) > $(ECO_BUILD)/bench.$(ECO_RUN).log 2>&1 || true
	@grep -E '^(FIGURE|BENCH)' $(ECO_BUILD)/bench.$(ECO_RUN).log
	@grep -v '^- ' $(ECO_BUILD)/bench.$(ECO_RUN).log | tail -1 | grep -qx 'BENCH PASS'

# The unit test and the rounding run must fail on the frozen output stage.
eco-test-checks: $(ECO_BUILD)/unit_frozen/sim $(ECO_BUILD)/bench_frozen/sim
	$(ECO_BUILD)/unit_frozen/sim > $(ECO_BUILD)/unit_frozen.log 2>&1 || true
	@grep -v '^- ' $(ECO_BUILD)/unit_frozen.log | tail -1 | grep -qx 'BENCH FAIL'
	$(ECO_BUILD)/bench_frozen/sim +test=rounding > $(ECO_BUILD)/bench_frozen.rounding.log 2>&1 || true
	@grep -v '^- ' $(ECO_BUILD)/bench_frozen.rounding.log | tail -1 | grep -qx 'BENCH FAIL'
	@echo "eco checks: the unit test and the rounding run fail on the frozen output stage"

.PHONY: eco-run eco-test-checks

# ----------------------------------------------------------------------------
# metal change on top of the ECO
# ----------------------------------------------------------------------------
include eco/metal/metal.mk
