# ============================================================================
# equiv.mk : equivalence of the metal-change top with its RTL
# ============================================================================
include tools/equiv.mk

METAL_EQUIV_DIR    = $(BUILD_DIR)/xbf_top_metal
METAL_EQUIV_RTL    = $(BUILD_DIR)/eco/metal/src/rtl
METAL_EQUIV_LIBS   = $(LIB_SLOW) $(SRAM_LIBS)
METAL_EQUIV_BEFORE = $(BUILD_DIR)/xbf_top_eco/final.v
METAL_EQUIV_BUDGET ?= 1800
METAL_EQUIV_RUN    = EQUIV_BUDGET=$(METAL_EQUIV_BUDGET) $(EQUIV_TOP_RUN)

# Both run on every call, in under a minute.
.PHONY: top-metal-equiv top-metal-equiv-case

# ----------------------------------------------------------------------------
# routed netlist after the change
# ----------------------------------------------------------------------------
top-metal-equiv: $(METAL_EQUIV_DIR)/final.v $(BUILD_DIR)/eco/metal/src/applied
	$(METAL_EQUIV_RUN) $(METAL_EQUIV_DIR)/equiv xbf_top $(METAL_EQUIV_DIR)/final.v $(METAL_EQUIV_RTL) $(METAL_EQUIV_LIBS)

# ----------------------------------------------------------------------------
# 1.1 netlist, which must differ
# ----------------------------------------------------------------------------
# It lacks the port clamp and the new version ties. Only exit 1, a proven
# difference, passes here. A proof, no answer or a refusal fails.
top-metal-equiv-case: $(METAL_EQUIV_BEFORE) $(BUILD_DIR)/eco/metal/src/applied
	@status=0; \
	$(METAL_EQUIV_RUN) $(METAL_EQUIV_DIR)/equiv_case xbf_top $(METAL_EQUIV_BEFORE) $(METAL_EQUIV_RTL) $(METAL_EQUIV_LIBS) \
	  > $(METAL_EQUIV_DIR)/equiv_case.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  cat $(METAL_EQUIV_DIR)/equiv_case.log; \
	  echo "top-metal-equiv-case: FAIL, the 1.1 netlist was not found to differ (exit $$status)"; \
	  exit 1; \
	fi; \
	echo "top-metal-equiv-case: the 1.1 netlist fails against the patched RTL as it must," \
	  "$$(sed -n 's/^difference: //p' $(METAL_EQUIV_DIR)/equiv_case.log | head -1)"
