# ============================================================================
# lp.mk : patched sources of the power-recovered speed grade
# ============================================================================

# ----------------------------------------------------------------------------
# patched sources
# ----------------------------------------------------------------------------
# The speed grade's sources are copied whole and this grade's RTL patches go
# on in sorted order. The bench and model are the speed grade's.
LP_SRC     = $(BUILD_DIR)/lp/src
LP_PATCHES = $(sort $(wildcard lp/rtl/*.patch))

$(LP_SRC)/applied: $(SPEED_SRC)/applied $(LP_PATCHES) lp/lp.mk
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(SPEED_SRC)/rtl $(SPEED_SRC)/model $(SPEED_SRC)/tb $(LP_SRC)/
	for patch_file in $(LP_PATCHES); do \
	  patch -d $(LP_SRC) -p1 --forward --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	@touch $@

lp-sources: $(LP_SRC)/applied

.PHONY: lp-sources

# RTL files of the copy: the speed grade's, and any that a patch creates.
LP_NEW_RTL = $(shell sed -n '/^--- \/dev\/null/{n;s|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p;}' $(LP_PATCHES) /dev/null)
LP_RTL     = $(sort $(SPEED_RTL:$(SPEED_SRC)/%=$(LP_SRC)/%) $(addprefix $(LP_SRC)/,$(LP_NEW_RTL)))

# ----------------------------------------------------------------------------
# lint
# ----------------------------------------------------------------------------
lp-lint: $(LP_SRC)/applied
	@mkdir -p $(BUILD_DIR)/lp
	verilator --lint-only --top-module xbf_top $(LP_RTL) $(SPEED_MODELS) > $(BUILD_DIR)/lp/lint.log 2>&1 \
	  || (grep -E '^%(Warning|Error)' $(BUILD_DIR)/lp/lint.log; false)
	@echo "lp-lint: xbf_top clean"

.PHONY: lp-lint
