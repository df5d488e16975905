# ============================================================================
# speed.mk : patched sources of the 100 MHz speed grade
# ============================================================================

# ----------------------------------------------------------------------------
# patched sources
# ----------------------------------------------------------------------------
# The revision's patched sources are copied whole, the speed grade's added
# test files join the testbench folder, and its RTL patches go on in sorted
# order. The bench, model and their patches are those of the revision.
SPEED_SRC     = $(BUILD_DIR)/speed/src
SPEED_BUILD  ?= $(BUILD_DIR)/speed
SPEED_PATCHES = $(sort $(wildcard speed/rtl/*.patch))
SPEED_ADDED   = $(sort $(wildcard speed/tb/*.sv speed/tb/*.svh))

$(SPEED_SRC)/applied: $(REV_SRC)/applied $(SPEED_PATCHES) $(SPEED_ADDED) speed/speed.mk
	rm -rf $(SPEED_SRC)
	mkdir -p $(SPEED_SRC)
	cp -r $(REV_SRC)/rtl $(REV_SRC)/model $(REV_SRC)/tb $(SPEED_SRC)/
	$(if $(SPEED_ADDED),cp $(SPEED_ADDED) $(SPEED_SRC)/tb/)
	for patch_file in $(SPEED_PATCHES); do \
	  patch -d $(SPEED_SRC) -p1 --forward --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	@touch $@

speed-sources: $(SPEED_SRC)/applied

.PHONY: speed-sources

# RTL files of the copy: the revision's, and any that a patch creates.
SPEED_NEW_RTL = $(shell sed -n '/^--- \/dev\/null/{n;s|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p;}' $(SPEED_PATCHES) /dev/null)
SPEED_RTL     = $(sort $(REV_RTL:$(REV_SRC)/%=$(SPEED_SRC)/%) $(addprefix $(SPEED_SRC)/,$(SPEED_NEW_RTL)))
SPEED_MODELS  = $(SPEED_SRC)/tb/models/*.v

# ----------------------------------------------------------------------------
# lint
# ----------------------------------------------------------------------------
speed-lint: $(SPEED_SRC)/applied
	@mkdir -p $(SPEED_BUILD)
	verilator --lint-only --top-module xbf_top $(SPEED_RTL) $(SPEED_MODELS) > $(SPEED_BUILD)/lint.log 2>&1 \
	  || (grep -E '^%(Warning|Error)' $(SPEED_BUILD)/lint.log; false)
	@echo "speed-lint: xbf_top clean"

.PHONY: speed-lint
