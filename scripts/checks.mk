# ============================================================================
# checks.mk : the project's own checks and their failing cases
# ============================================================================
ifndef CHECK_SIM
include tools/checks.mk
endif

CHECK_DIR          ?= $(BUILD_DIR)/checks
CHECK_PART_NETLIST ?= $(BUILD_DIR)/xbf_part/final.v
CHECK_TOP_NETLIST  ?= $(BUILD_DIR)/xbf_top/final.v
CHECK_PART_SYNTH   ?= $(BUILD_DIR)/xbf_part/synth.v
CHECK_TOP_SYNTH    ?= $(BUILD_DIR)/xbf_top/synth.v
CHECK_RTL          ?= $(sort $(wildcard rtl/*.sv))

CELL_VERILOG  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS   = $(CELL_VERILOG)/primitives.v $(CELL_VERILOG)/sky130_fd_sc_hd.v
CELL_DEFINES  = -DFUNCTIONAL -DUNIT_DELAY=
SRAM_MODELS   = tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
RTL_MODELS    = $(SRAM_MODELS) tb/models/sky130_fd_sc_hd__sdlclkp_4.v

CHECK_ENV = CHECK_SIM="$(CHECK_SIM)" CHECK_SIM_TOP="$(CHECK_SIM_TOP)" CHECK_SIM_NETLIST="$(CHECK_SIM_NETLIST)" \
  CHECK_STA="$(CHECK_STA)" CELL_MODELS="$(CELL_MODELS)" CELL_DEFINES="$(CELL_DEFINES)"

.PHONY: checks check-cases check-scan-part check-scan-top check-reset-rtl check-reset-gates

checks: check-scan-part check-scan-top check-reset-rtl check-reset-gates

# ----------------------------------------------------------------------------
# scan shift
# ----------------------------------------------------------------------------
check-scan-part:
	@$(CHECK_ENV) python3 scripts/scan_shift.py --top xbf_part --chains 4 --work $(CHECK_DIR)/scan_part \
	  $(CHECK_PART_NETLIST)

check-scan-top:
	@$(CHECK_ENV) python3 scripts/scan_shift.py --top xbf_top --chains 20 --work $(CHECK_DIR)/scan_top \
	  $(addprefix --model ,$(SRAM_MODELS)) $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST)

# ----------------------------------------------------------------------------
# four-state reset
# ----------------------------------------------------------------------------
check-reset-rtl:
	@$(CHECK_ENV) python3 scripts/reset_check.py --top xbf_part --work $(CHECK_DIR)/reset_rtl_part $(CHECK_RTL) $(RTL_MODELS)
	@$(CHECK_ENV) python3 scripts/reset_check.py --top xbf_top --work $(CHECK_DIR)/reset_rtl_top $(CHECK_RTL) $(RTL_MODELS)

check-reset-gates:
	@$(CHECK_ENV) python3 scripts/reset_check.py --netlist --top xbf_part --work $(CHECK_DIR)/reset_gates_part \
	  $(CHECK_PART_SYNTH)
	@$(CHECK_ENV) python3 scripts/reset_check.py --netlist --top xbf_top --work $(CHECK_DIR)/reset_gates_top \
	  $(CHECK_TOP_SYNTH) $(CHECK_PART_SYNTH) $(SRAM_MODELS)

# ----------------------------------------------------------------------------
# failing cases
# ----------------------------------------------------------------------------
# Each check runs on its bad input and must fail with the line given.
define expect_failure
	@echo "case $(1)"
	@mkdir -p $(CHECK_DIR)/cases
	@if $(2) > $(CHECK_DIR)/cases/$(1).log 2>&1; then \
	  cat $(CHECK_DIR)/cases/$(1).log; echo "case $(1): FAIL: the check passed"; exit 1; fi
	@grep -E '$(3)' $(CHECK_DIR)/cases/$(1).log || \
	  (cat $(CHECK_DIR)/cases/$(1).log; echo "case $(1): FAIL: the check failed for another reason"; exit 1)
endef

check-cases:
	$(call expect_failure,scan_broken,$(CHECK_ENV) python3 scripts/scan_shift.py --top xbf_part --chains 4 \
	  --work $(CHECK_DIR)/cases/scan_broken tests/cases/scan_broken/xbf_part.v,FAIL: 2 of 4 chains)
	$(call expect_failure,reset_lost,$(CHECK_ENV) python3 scripts/reset_check.py --top xbf_top \
	  --work $(CHECK_DIR)/cases/reset_lost $(filter-out rtl/xbf_skid.sv,$(CHECK_RTL)) tests/cases/reset_lost/xbf_skid.sv \
	  $(RTL_MODELS),FAIL: [1-9][0-9]* of [0-9]+ control outputs)
