# ============================================================================
# rev.mk : patched sources of the base-layer revision
# ============================================================================

# ----------------------------------------------------------------------------
# patched sources
# ----------------------------------------------------------------------------
# The rounding ECO's patched sources are copied, and the metal change's model
# and testbench patches and added files go on first. Its RTL patches are left
# out, because the revision carries RTL of its own. The revision's added
# testbench files follow, then all its patches in sorted order.
REV_SRC           = $(BUILD_DIR)/rev/src
REV_BUILD        ?= $(BUILD_DIR)/rev
REV_METAL_PATCHES = $(sort $(wildcard eco/metal/model/*.patch eco/metal/tb/*.patch))
REV_METAL_ADDED   = $(sort $(wildcard eco/metal/tb/*.sv eco/metal/tb/*.svh))
REV_PATCHES       = $(sort $(shell find rev -name '*.patch'))
REV_ADDED         = $(sort $(wildcard rev/tb/*.sv rev/tb/*.svh))

$(REV_SRC)/applied: $(ECO_SRC)/applied $(REV_METAL_PATCHES) $(REV_METAL_ADDED) $(REV_PATCHES) $(REV_ADDED) rev/rev.mk
	rm -rf $(REV_SRC)
	mkdir -p $(REV_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(REV_SRC)/
	cp $(REV_METAL_ADDED) $(REV_SRC)/tb/
	for patch_file in $(REV_METAL_PATCHES); do \
	  patch -d $(REV_SRC) -p1 --forward --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	$(if $(REV_ADDED),cp $(REV_ADDED) $(REV_SRC)/tb/)
	for patch_file in $(REV_PATCHES); do \
	  patch -d $(REV_SRC) -p1 --forward --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	@touch $@

rev-sources: $(REV_SRC)/applied

.PHONY: rev-sources

# RTL files of the copy in the order of $(RTL). A patch that creates a file
# names /dev/null as its old side, and the file joins the list.
REV_NEW_RTL = $(shell sed -n '/^--- \/dev\/null/{n;s|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p;}' $(REV_PATCHES))
REV_RTL     = $(addprefix $(REV_SRC)/,$(sort $(RTL) $(REV_NEW_RTL)))

# ----------------------------------------------------------------------------
# lint
# ----------------------------------------------------------------------------
# The patched top with the kit's cell and SRAM models. Every warning of the
# default set fails, and the full set goes to a log.
REV_MODELS = $(REV_SRC)/tb/models/*.v

rev-lint: $(REV_SRC)/applied
	@mkdir -p $(REV_BUILD)
	verilator --lint-only --top-module xbf_top $(REV_RTL) $(REV_MODELS) > $(REV_BUILD)/lint.log 2>&1 \
	  || (grep -E '^%(Warning|Error)' $(REV_BUILD)/lint.log; false)
	verilator --lint-only -Wall --top-module xbf_top $(REV_RTL) $(REV_MODELS) > $(REV_BUILD)/lint_all.log 2>&1 || true
	@echo "rev-lint: xbf_top clean, $$(grep -c '^%Warning' $(REV_BUILD)/lint_all.log) warnings of the full set in $(REV_BUILD)/lint_all.log"

.PHONY: rev-lint

# ----------------------------------------------------------------------------
# testbench
# ----------------------------------------------------------------------------
REV_BENCH = $(REV_SRC)/model/xbf_model_pkg.sv $(REV_SRC)/tb/xbf_tb.sv

$(REV_BUILD)/bench/sim: $(REV_SRC)/applied
	@mkdir -p $(REV_BUILD)/bench
	verilator --binary --timing -Wno-fatal -j 4 --top-module xbf_tb -Mdir $(REV_BUILD)/bench -o sim -I$(REV_SRC)/tb \
	  $(REV_BENCH) $(REV_RTL) $(REV_MODELS) > $(REV_BUILD)/bench.build.log 2>&1 \
	  || (tail -20 $(REV_BUILD)/bench.build.log; false)

rev-bench: $(REV_BUILD)/bench/sim

.PHONY: rev-bench
