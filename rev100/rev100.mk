# ============================================================================
# rev100.mk : patched sources of the speed grade's top revision
# ============================================================================

# ----------------------------------------------------------------------------
# patched sources
# ----------------------------------------------------------------------------
# The power-recovered grade's sources are copied whole and the revision's
# RTL patches go on in sorted order. The partition is the power-recovered
# grade's, laid out once; the bench and model are the speed grade's.
REV100_SRC     = $(BUILD_DIR)/rev100/src
REV100_PATCHES = $(sort $(wildcard rev100/rtl/*.patch))

$(REV100_SRC)/applied: $(LP_SRC)/applied $(REV100_PATCHES) rev100/rev100.mk
	rm -rf $(REV100_SRC)
	mkdir -p $(REV100_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/model $(LP_SRC)/tb $(REV100_SRC)/
	for patch_file in $(REV100_PATCHES); do \
	  patch -d $(REV100_SRC) -p1 --forward --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	@touch $@

rev100-sources: $(REV100_SRC)/applied

.PHONY: rev100-sources

# RTL files of the copy: the power-recovered grade's, and any that a patch
# creates.
REV100_NEW_RTL = $(shell sed -n '/^--- \/dev\/null/{n;s|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p;}' $(REV100_PATCHES) /dev/null)
REV100_RTL     = $(sort $(LP_RTL:$(LP_SRC)/%=$(REV100_SRC)/%) $(addprefix $(REV100_SRC)/,$(REV100_NEW_RTL)))

# ----------------------------------------------------------------------------
# lint
# ----------------------------------------------------------------------------
rev100-lint: $(REV100_SRC)/applied
	@mkdir -p $(BUILD_DIR)/rev100
	verilator --lint-only --top-module xbf_top $(REV100_RTL) $(SPEED_MODELS) > $(BUILD_DIR)/rev100/lint.log 2>&1 \
	  || (grep -E '^%(Warning|Error)' $(BUILD_DIR)/rev100/lint.log; false)
	@echo "rev100-lint: xbf_top clean"

.PHONY: rev100-lint
