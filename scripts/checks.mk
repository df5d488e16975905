# ============================================================================
# checks.mk : the project's own checks and their failing cases
# ============================================================================
ifndef CHECK_SIM
include tools/checks.mk
endif

# ----------------------------------------------------------------------------
# inputs
# ----------------------------------------------------------------------------
CHECK_DIR          ?= $(BUILD_DIR)/checks
CHECK_TIMEOUT      ?= 3600
CHECK_RTL          ?= $(sort $(wildcard rtl/*.sv))
CHECK_PART_SYNTH   ?= $(BUILD_DIR)/xbf_part/synth.v
CHECK_TOP_SYNTH    ?= $(BUILD_DIR)/xbf_top/synth.v

# final netlists and parasitics as the sign-off run leaves them
SIGNOFF_DIR        ?= $(BUILD_DIR)/signoff
FINAL_PART_NETLIST ?= $(SIGNOFF_DIR)/xbf_part/layout/final.v
FINAL_TOP_NETLIST  ?= $(SIGNOFF_DIR)/xbf_top/layout/final.v
PART_SPEF_DIR      ?= $(SIGNOFF_DIR)/xbf_part/parasitics
TOP_SPEF_DIR       ?= $(SIGNOFF_DIR)/xbf_top/parasitics

# final layouts
CHECK_PART_DEF     ?= $(BUILD_DIR)/xbf_part/final.def
CHECK_TOP_DEF      ?= $(BUILD_DIR)/xbf_top/final.def
CHECK_TOP_SPARES   ?= $(BUILD_DIR)/xbf_top/spares.txt
CHECK_PART_LEF     ?= $(BUILD_DIR)/xbf_part/xbf_part.lef

# models and views
CELL_VERILOG        = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS         = $(CELL_VERILOG)/primitives.v $(CELL_VERILOG)/sky130_fd_sc_hd.v
CELL_DEFINES        = -DFUNCTIONAL -DUNIT_DELAY=
SRAM_MODELS         = tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
RTL_MODELS          = $(SRAM_MODELS) tb/models/sky130_fd_sc_hd__sdlclkp_4.v tb/models/sky130_fd_sc_hd__conb_1.v
CHECK_SRAM_LIBS    ?= $(SRAM_LIBS)
CHECK_SRAM_LEFS    ?= $(SRAMS:%=$(SRAM_DIR)/lef/%.lef)
BENCH_SOURCES       = model/xbf_model_pkg.sv tb/xbf_tb.sv
BENCH_OPTIONS       = -I tb

# design
PART_INSTANCES      = u_part0 u_part1 u_part2 u_part3
CLOCK_LEVELS        = top:axi_clk $(PART_INSTANCES:%=%:clk)
TOP_FUNC_SDC       ?= constraints/xbf_top.func.sdc
TOP_SHIFT_SDC      ?= constraints/xbf_top.shift.sdc
TOP_MODES           = func $(TOP_FUNC_SDC) shift $(TOP_SHIFT_SDC)
SPARE_CLUSTERS      = regs=40 weights=40 merger=40 dump=24 slice0=24 slice1=24 slice2=24 slice3=24
VERSION_FIELD       = 0x01

# limits and estimates
CELL_ESTIMATE       = 83000
UTILIZATION_PCT     = 50
CHANNEL_UM          = 30
CLOCK_OFFSET_NS     = 0.30
SCAN_OFFSET_NS      = 2.0
IDLE_POWER_PCT      = 15
SPARE_MOVE_UM       = 20

CHECK_ENV = CHECK_SIM="$(CHECK_SIM)" CHECK_SIM_TOP="$(CHECK_SIM_TOP)" CHECK_SIM_NETLIST="$(CHECK_SIM_NETLIST)" \
  CHECK_STA="$(CHECK_STA)" CELL_MODELS="$(CELL_MODELS)" CELL_DEFINES="$(CELL_DEFINES)" BENCH_OPTIONS="$(BENCH_OPTIONS)"

# ----------------------------------------------------------------------------
# all checks
# ----------------------------------------------------------------------------
# One line for each check and level, as name, level and target. The cell
# count has no bound in the requirements, so its line is not counted.
CHECK_LINES = \
  scan_shift:xbf_part:check-scan-part \
  scan_shift:xbf_top:check-scan-top \
  scan_axi_late:xbf_top:check-scan-top-late \
  scan_axi_early:xbf_top:check-scan-top-early \
  reset_RTL:xbf_part:check-reset-rtl-part \
  reset_RTL:xbf_top:check-reset-rtl-top \
  reset_netlist:xbf_part:check-reset-gates-part \
  reset_netlist:xbf_top:check-reset-gates-top \
  flat_timing:design:check-timing-flat \
  clock_levels:design:check-clock-levels \
  utilization:xbf_part:check-utilization \
  channels:xbf_top:check-channels \
  spares:xbf_top:check-spares \
  idle_power:design:check-idle-power \
  part_release:xbf_part:check-part-release
INFO_LINES = cell_count:design:cell-count
CHECK_LINES_EXTRA ?=

.PHONY: checks check-cases check-scan-part check-scan-top check-scan-top-late check-scan-top-early check-reset-rtl check-reset-rtl-part check-reset-rtl-top \
  check-reset-gates check-reset-gates-part check-reset-gates-top check-timing-flat check-clock-levels \
  check-floorplan check-utilization check-channels check-spares check-idle-power check-part-release cell-count \
  check-cells-unchanged check-masks

checks:
	@STEPS_MAKEFILE=$(firstword $(MAKEFILE_LIST)) scripts/run_steps.sh --lines $(CHECK_DIR)/lines \
	  --info "$(INFO_LINES)" $(CHECK_LINES) $(CHECK_LINES_EXTRA)

# ----------------------------------------------------------------------------
# scan shift
# ----------------------------------------------------------------------------
check-scan-part:
	@$(CHECK_ENV) python3 scripts/scan_shift.py --top xbf_part --chains 4 --work $(CHECK_DIR)/scan_part \
	  $(FINAL_PART_NETLIST)

check-scan-top:
	@$(CHECK_ENV) python3 scripts/scan_shift.py --top xbf_top --chains 20 --work $(CHECK_DIR)/scan_top \
	  $(addprefix --model ,$(SRAM_MODELS)) $(FINAL_TOP_NETLIST) $(FINAL_PART_NETLIST)

# Both shift clocks come from one source, but their trees differ. The top's
# chains must still flush with the register clock moved either way against
# the core clock, which the lockup latches at each change of clock provide.
check-scan-top-late:
	@$(CHECK_ENV) python3 scripts/scan_shift.py --top xbf_top --chains 20 --work $(CHECK_DIR)/scan_top_late \
	  --axi-offset $(SCAN_OFFSET_NS) $(addprefix --model ,$(SRAM_MODELS)) $(FINAL_TOP_NETLIST) $(FINAL_PART_NETLIST)

check-scan-top-early:
	@$(CHECK_ENV) python3 scripts/scan_shift.py --top xbf_top --chains 20 --work $(CHECK_DIR)/scan_top_early \
	  --axi-offset -$(SCAN_OFFSET_NS) $(addprefix --model ,$(SRAM_MODELS)) $(FINAL_TOP_NETLIST) $(FINAL_PART_NETLIST)

# ----------------------------------------------------------------------------
# four-state reset
# ----------------------------------------------------------------------------
check-reset-rtl: check-reset-rtl-part check-reset-rtl-top

check-reset-rtl-part:
	@$(CHECK_ENV) python3 scripts/reset_check.py --top xbf_part --work $(CHECK_DIR)/reset_rtl_part $(CHECK_RTL) $(RTL_MODELS)

check-reset-rtl-top:
	@$(CHECK_ENV) python3 scripts/reset_check.py --top xbf_top --work $(CHECK_DIR)/reset_rtl_top $(CHECK_RTL) $(RTL_MODELS)

check-reset-gates: check-reset-gates-part check-reset-gates-top

check-reset-gates-part:
	@$(CHECK_ENV) python3 scripts/reset_check.py --netlist --top xbf_part --work $(CHECK_DIR)/reset_gates_part \
	  $(CHECK_PART_SYNTH)

check-reset-gates-top:
	@$(CHECK_ENV) python3 scripts/reset_check.py --netlist --top xbf_top --work $(CHECK_DIR)/reset_gates_top \
	  $(CHECK_TOP_SYNTH) $(CHECK_PART_SYNTH) $(SRAM_MODELS)

# ----------------------------------------------------------------------------
# flat timing
# ----------------------------------------------------------------------------
# One session for each corner and mode, with the corner's libraries. With
# both modes in one session, the second mode was timed as if its clock trees
# had no parasitics, so each mode gets a session of its own. The parasitics'
# names hold CORNER in place of the corner's name. The session's results are
# removed first, so that the clock-level check never reads those of an
# earlier run.
define flat_session
	@mkdir -p $(SESSION_RESULTS)
	@rm -f $(SESSION_RESULTS)/$(1).$(3).failed $(SESSION_RESULTS)/clocks.$(1).$(3).txt $(SESSION_RESULTS)/flat.$(1).$(3).log
	@FLAT_CORNER=$(1) FLAT_LIBS="$(2)" FLAT_LEFS="$(TECH_LEF) $(CELL_LEF) $(CHECK_SRAM_LEFS)" \
	  FLAT_NETLISTS="$(SESSION_NETLISTS)" FLAT_TOP=$(SESSION_TOP) FLAT_INSTANCES="$(SESSION_INSTANCES)" \
	  FLAT_TOP_SPEF=$(subst CORNER,$(1),$(SESSION_TOP_SPEF)) FLAT_PART_SPEF=$(subst CORNER,$(1),$(SESSION_PART_SPEF)) \
	  FLAT_MODES="$(3) $(4)" FLAT_RESULTS=$(SESSION_RESULTS) \
	  timeout $(CHECK_TIMEOUT) $(CHECK_STA) scripts/flat_timing.tcl > $(SESSION_RESULTS)/flat.$(1).$(3).log 2>&1; status=$$?; \
	  grep -E '^(flat:|mode |func |shift |Error)' $(SESSION_RESULTS)/flat.$(1).$(3).log; \
	  if [ $$status -ne 0 ] || ! grep -q '^flat: PASS' $(SESSION_RESULTS)/flat.$(1).$(3).log; then \
	    echo "flat: FAIL: the session at $(1) in $(3) ended with code $$status, see $(SESSION_RESULTS)/flat.$(1).$(3).log"; \
	    touch $(SESSION_RESULTS)/$(1).$(3).failed; fi
endef

define flat_verdict
	@if ls $(SESSION_RESULTS)/*.failed > /dev/null 2>&1; then \
	  echo "flat: FAIL: failed sessions $$(cd $(SESSION_RESULTS) && ls *.failed | sed 's/.failed//' | paste -sd ' ')"; exit 1; fi
	@echo "flat: PASS: every corner"
endef

check-timing-flat: SESSION_NETLISTS  = $(FINAL_TOP_NETLIST) $(FINAL_PART_NETLIST)
check-timing-flat: SESSION_TOP       = xbf_top
check-timing-flat: SESSION_INSTANCES = $(PART_INSTANCES)
check-timing-flat: SESSION_TOP_SPEF  = $(TOP_SPEF_DIR)/CORNER.spef
check-timing-flat: SESSION_PART_SPEF = $(PART_SPEF_DIR)/CORNER.spef
check-timing-flat: SESSION_MODES     = $(TOP_MODES)
check-timing-flat: SESSION_RESULTS   = $(CHECK_DIR)/flat
check-timing-flat: $(CHECK_SRAM_LIBS)
	$(call flat_session,ss_100C_1v60,$(LIB_SLOW) $(CHECK_SRAM_LIBS),func,$(TOP_FUNC_SDC))
	$(call flat_session,ss_100C_1v60,$(LIB_SLOW) $(CHECK_SRAM_LIBS),shift,$(TOP_SHIFT_SDC))
	$(call flat_session,ff_n40C_1v95,$(LIB_FAST) $(CHECK_SRAM_LIBS),func,$(TOP_FUNC_SDC))
	$(call flat_session,ff_n40C_1v95,$(LIB_FAST) $(CHECK_SRAM_LIBS),shift,$(TOP_SHIFT_SDC))
	$(call flat_verdict)

# ----------------------------------------------------------------------------
# clock arrival of the levels
# ----------------------------------------------------------------------------
# The flat timing sessions leave the arrivals at each level's registers.
check-clock-levels:
	@python3 scripts/clock_levels.py --levels "$(CLOCK_LEVELS)" --limit-ns $(CLOCK_OFFSET_NS) \
	  $(CHECK_DIR)/flat/clocks.ss_100C_1v60.func.txt $(CHECK_DIR)/flat/clocks.ff_n40C_1v95.func.txt

# ----------------------------------------------------------------------------
# floorplan targets
# ----------------------------------------------------------------------------
define floorplan_session
	@FLOORPLAN_TARGET=$(1) FLOORPLAN_DEF=$(2) FLOORPLAN_LEFS="$(TECH_LEF) $(CELL_LEF) $(3)" \
	  FLOORPLAN_UTILIZATION_PCT=$(UTILIZATION_PCT) FLOORPLAN_CHANNEL_UM=$(CHANNEL_UM) \
	  FLOORPLAN_PARTITION=xbf_part FLOORPLAN_PARTITIONS=4 \
	  timeout $(CHECK_TIMEOUT) $(CHECK_STA) scripts/floorplan_targets.tcl > $(4) 2>&1; status=$$?; \
	  grep -E '^(floorplan:|Error)' $(4); \
	  if [ $$status -ne 0 ] || ! grep -q '^floorplan: PASS' $(4); then \
	    echo "floorplan: FAIL: the $(1) session ended with code $$status, see $(4)"; exit 1; fi
endef

check-floorplan: check-utilization check-channels

check-utilization:
	@mkdir -p $(CHECK_DIR)
	$(call floorplan_session,utilization,$(CHECK_PART_DEF),,$(CHECK_DIR)/floorplan.utilization.log)

check-channels:
	@mkdir -p $(CHECK_DIR)
	$(call floorplan_session,channels,$(CHECK_TOP_DEF),$(CHECK_SRAM_LEFS) $(CHECK_PART_LEF),$(CHECK_DIR)/floorplan.channels.log)

# ----------------------------------------------------------------------------
# spare and revision cells
# ----------------------------------------------------------------------------
# The placement stage records where it put each cell, and the final layout
# must hold them there within the legalizer's reach, still tied off. A
# metal change names the spares it connects in a map, and those must be
# wired exactly as it says. Every constant input of a spare comes from the
# tie cell built at the start of its row, which the record shows, wherever
# detailed placement later put either cell.
SPARE_USE    ?=
SPARE_OPTIONS = --max-move-um $(SPARE_MOVE_UM) --version $(VERSION_FIELD) $(SPARE_CLUSTERS:%=--cluster %) \
  $(if $(SPARE_USE),--use $(SPARE_USE))

check-spares:
	@python3 scripts/spare_check.py --record $(CHECK_TOP_SPARES) --def $(CHECK_TOP_DEF) \
	  --netlist $(FINAL_TOP_NETLIST) $(SPARE_OPTIONS)

# ----------------------------------------------------------------------------
# idle power
# ----------------------------------------------------------------------------
# The workload runs on the final netlists, and its dump times both windows
# with the typical parasitics of both levels.
POWER_ENV = POWER_LIBS="$(LIB_TYPICAL) $(CHECK_SRAM_LIBS)" POWER_LEFS="$(TECH_LEF) $(CELL_LEF) $(CHECK_SRAM_LEFS)" \
  POWER_NETLISTS="$(FINAL_TOP_NETLIST) $(FINAL_PART_NETLIST)" POWER_TOP=xbf_top POWER_SDC=$(TOP_FUNC_SDC) \
  POWER_TOP_SPEF=$(TOP_SPEF_DIR)/tt_025C_1v80.spef POWER_PART_SPEF=$(PART_SPEF_DIR)/tt_025C_1v80.spef

check-idle-power: $(CHECK_SRAM_LIBS)
	@$(CHECK_ENV) $(POWER_ENV) python3 scripts/idle_power.py --bench xbf_tb --dut xbf_tb.dut --instances "$(PART_INSTANCES)" \
	  --limit-pct $(IDLE_POWER_PCT) --timeout $(CHECK_TIMEOUT) --work $(CHECK_DIR)/power \
	  $(SRAM_MODELS) $(FINAL_TOP_NETLIST) $(FINAL_PART_NETLIST) $(BENCH_SOURCES)

# ----------------------------------------------------------------------------
# partition files against release 1.0
# ----------------------------------------------------------------------------
# The partition's layout, netlist, views and parasitics, frozen and ECO, must
# equal those of release 1.0. GDS files are compared without their dates.
PART_RELEASE_DIGESTS ?= flow/xbf_part/release-1.0.digests
PART_RELEASE_FROZEN  ?= $(BUILD_DIR)/xbf_part
PART_RELEASE_ECO     ?= $(BUILD_DIR)/xbf_part_eco

check-part-release:
	@python3 scripts/layout_digest.py --expect $(PART_RELEASE_DIGESTS) \
	  --set frozen=$(PART_RELEASE_FROZEN) --set eco=$(PART_RELEASE_ECO)

# ----------------------------------------------------------------------------
# placed cells
# ----------------------------------------------------------------------------
# Fill, decap and tap cells are left out, and the partition counts once for
# each of its instances in the top.
CELL_COUNT_OPTIONS = --copies $(words $(PART_INSTANCES)) --estimate $(CELL_ESTIMATE)

cell-count:
	@python3 scripts/cell_count.py --partition $(CHECK_PART_DEF) --top $(CHECK_TOP_DEF) $(CELL_COUNT_OPTIONS) \
	  $(TECH_LEF) $(CELL_LEF) $(CHECK_SRAM_LEFS) $(CHECK_PART_LEF)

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
	$(call expect_failure,scan_offset,$(CHECK_ENV) python3 scripts/scan_shift.py --top xbf_top --chains 1 \
	  --work $(CHECK_DIR)/cases/scan_offset --axi-offset $(SCAN_OFFSET_NS) tests/cases/scan_offset/xbf_top.v,FAIL: 1 of 1 chains)
	$(call expect_failure,scan_offset_early,$(CHECK_ENV) python3 scripts/scan_shift.py --top xbf_top --chains 1 \
	  --work $(CHECK_DIR)/cases/scan_offset_early --axi-offset -$(SCAN_OFFSET_NS) tests/cases/scan_offset_early/xbf_top.v,FAIL: 1 of 1 chains)
	$(call expect_failure,layout_changed,python3 scripts/layout_digest.py \
	  --expect tests/cases/layout_changed/expected.digests --set frozen=tests/cases/layout_changed,FAIL: 1 of 1 files differ)
	$(call expect_failure,def_changed,python3 scripts/def_unchanged.py tests/cases/def_changed/start.def \
	  tests/cases/def_changed/final.def,FAIL: .* in 1 of 3 parts)
	$(call expect_failure,scan_broken,$(CHECK_ENV) python3 scripts/scan_shift.py --top xbf_part --chains 4 \
	  --work $(CHECK_DIR)/cases/scan_broken tests/cases/scan_broken/xbf_part.v,FAIL: 2 of 4 chains)
	$(call expect_failure,reset_lost,$(CHECK_ENV) python3 scripts/reset_check.py --top xbf_top \
	  --work $(CHECK_DIR)/cases/reset_lost $(filter-out rtl/xbf_skid.sv,$(CHECK_RTL)) tests/cases/reset_lost/xbf_skid.sv \
	  $(RTL_MODELS),FAIL: [1-9][0-9]* of [0-9]+ control outputs)
	$(call expect_failure,flat_slow,$(MAKE) --no-print-directory -f scripts/checks.mk flat-case CHECK_DIR=$(CHECK_DIR)/cases/flat_slow \
	  CASE_PART_SPEF=tests/cases/flat_slow/part.spef,flat: FAIL: [0-9]+ items missed at)
	$(call expect_failure,flat_missing,$(MAKE) --no-print-directory -f scripts/checks.mk flat-case CHECK_DIR=$(CHECK_DIR)/cases/flat_missing \
	  CASE_PART_SPEF=tests/cases/flat_slow/missing.spef,flat: FAIL: missing input)
	$(call expect_failure,clock_offset,python3 scripts/clock_levels.py --levels "$(CLOCK_LEVELS)" \
	  --limit-ns $(CLOCK_OFFSET_NS) tests/cases/clock_offset/clocks.ss_100C_1v60.txt,FAIL: 1 levels absent or off)
	$(call expect_failure,floorplan_utilization,$(MAKE) --no-print-directory -f scripts/checks.mk check-utilization \
	  CHECK_DIR=$(CHECK_DIR)/cases/floorplan CHECK_PART_DEF=tests/cases/floorplan_bad/part.def,floorplan: FAIL: xbf_part misses 1 of its utilization)
	$(call expect_failure,floorplan_channels,$(MAKE) --no-print-directory -f scripts/checks.mk check-channels \
	  CHECK_DIR=$(CHECK_DIR)/cases/floorplan CHECK_TOP_DEF=tests/cases/floorplan_bad/top.def \
	  CHECK_PART_LEF=tests/cases/floorplan_bad/xbf_part.lef CHECK_SRAM_LEFS=,floorplan: FAIL: xbf_top misses 2 of its channels)
	$(call expect_failure,power_idle_busy,$(CHECK_ENV) POWER_LIBS=$(LIB_TYPICAL) POWER_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	  POWER_NETLISTS=tests/cases/flat_slow/netlist.v POWER_TOP=xbf_case POWER_SDC= \
	  POWER_TOP_SPEF=tests/cases/flat_slow/top.spef POWER_PART_SPEF=tests/cases/flat_slow/part.spef \
	  python3 scripts/idle_power.py --bench power_case_tb --dut power_case_tb.dut --instances u_part0 \
	  --limit-pct $(IDLE_POWER_PCT) --work $(CHECK_DIR)/cases/power_idle_busy \
	  tests/cases/flat_slow/netlist.v tests/cases/power_idle_busy/power_case_tb.sv,FAIL: idle cell power is)
	$(call expect_failure,cell_count_unplaced,$(MAKE) --no-print-directory -f scripts/checks.mk cell-count \
	  CHECK_PART_DEF=tests/cases/cell_count_bad/part.def CHECK_TOP_DEF=tests/cases/floorplan_bad/top.def \
	  CHECK_PART_LEF=tests/cases/floorplan_bad/xbf_part.lef CHECK_SRAM_LEFS=,cell_count: FAIL: buffer is not placed)
	$(call expect_failure,cell_count_copies,$(MAKE) --no-print-directory -f scripts/checks.mk cell-count \
	  CHECK_PART_DEF=tests/cases/floorplan_bad/part.def CHECK_TOP_DEF=tests/cases/cell_count_bad/top.def \
	  CHECK_PART_LEF=tests/cases/floorplan_bad/xbf_part.lef CHECK_SRAM_LEFS=,cell_count: FAIL: xbf_top holds 3 instances of xbf_part)
	$(call expect_failure,spares_bad,python3 scripts/spare_check.py --record tests/cases/spares_bad/spares.txt \
	  --def tests/cases/spares_bad/final.def --netlist tests/cases/spares_bad/final.v \
	  --max-move-um $(SPARE_MOVE_UM) --version $(VERSION_FIELD) --cluster regs=4,spare_check: FAIL: 3 problems in 2 of 2 groups)
	$(call expect_failure,spares_used_bad,python3 scripts/spare_check.py --record tests/cases/spares_used_bad/spares.txt \
	  --def tests/cases/spares_used_bad/final.def --netlist tests/cases/spares_used_bad/final.v \
	  --use tests/cases/spares_used_bad/map.tcl --max-move-um $(SPARE_MOVE_UM) --version 0x02 \
	  --cluster merger=5,spare_check: FAIL: 4 problems in 2 of 3 groups \(merger logic\))
	$(call expect_failure,spares_row_bad,python3 scripts/spare_check.py --record tests/cases/spares_row_bad/spares.txt \
	  --def tests/cases/spares_row_bad/final.def --netlist tests/cases/spares_row_bad/final.v \
	  --use tests/cases/spares_row_bad/map.tcl --max-move-um $(SPARE_MOVE_UM) --version 0x02 \
	  --cluster merger=8,spare_check: FAIL: 2 problems in 1 of 2 groups \(merger\))
	$(call expect_failure,masks_bad,python3 scripts/mask_check.py tests/cases/masks_bad/masks.txt,mask_check: FAIL: met3 touched)
	$(call expect_failure,wires_moved,python3 scripts/wires_held.py tests/cases/wires_moved/start.def \
	  tests/cases/wires_moved/final.def tests/cases/wires_moved/changed.txt,wires_held: FAIL: 1 nets outside the change differ)
	$(call expect_failure,route_markers,python3 flow/xbf_top_metal/markers.py --report tests/cases/route_markers/drc.rpt \
	  --def tests/cases/route_markers/layout.def --anchors tests/cases/route_markers/anchors.txt,markers: FAIL: 1 other markers)
	@echo "cases: 19 passed, 0 failed"

CASE_PART_SPEF ?= tests/cases/flat_slow/part.spef

.PHONY: flat-case
flat-case: SESSION_NETLISTS  = tests/cases/flat_slow/netlist.v
flat-case: SESSION_TOP       = xbf_case
flat-case: SESSION_INSTANCES = u_part0
flat-case: SESSION_TOP_SPEF  = tests/cases/flat_slow/top.spef
flat-case: SESSION_PART_SPEF = $(CASE_PART_SPEF)
flat-case: SESSION_MODES     = func tests/cases/flat_slow/case.sdc
flat-case: SESSION_RESULTS   = $(CHECK_DIR)
flat-case:
	$(call flat_session,ss_100C_1v60,$(LIB_SLOW),func,tests/cases/flat_slow/case.sdc)
	$(call flat_verdict)

# ----------------------------------------------------------------------------
# the same checks on the ECO databases
# ----------------------------------------------------------------------------
# The checks read the ECO partition's netlists, parasitics, layout and
# patched sources, and the top as it stands with the ECO partition. The
# bench of the idle-power check is the patched one, whose model rounds.
# The ECO top keeps the frozen top's placement and has no placement stage of
# its own, so its spare cells are held against the frozen top's record.
ECO_CHECK_SOURCES = $(BUILD_DIR)/eco/src

checks-eco:
	@$(MAKE) --no-print-directory checks CHECK_DIR=$(BUILD_DIR)/checks-eco \
	  FINAL_PART_NETLIST=$(SIGNOFF_DIR)/xbf_part_eco/layout/final.v FINAL_TOP_NETLIST=$(SIGNOFF_DIR)/xbf_top_eco/layout/final.v \
	  PART_SPEF_DIR=$(SIGNOFF_DIR)/xbf_part_eco/parasitics TOP_SPEF_DIR=$(SIGNOFF_DIR)/xbf_top_eco/parasitics \
	  CHECK_RTL="$(sort $(wildcard $(ECO_CHECK_SOURCES)/rtl/*.sv))" CHECK_PART_SYNTH=$(BUILD_DIR)/xbf_part_eco/synth.v \
	  CHECK_PART_DEF=$(BUILD_DIR)/xbf_part_eco/final.def CHECK_TOP_DEF=$(BUILD_DIR)/xbf_top_eco/final.def \
	  CHECK_TOP_SPARES=$(BUILD_DIR)/xbf_top/spares.txt \
	  CHECK_PART_LEF=$(BUILD_DIR)/xbf_part_eco/xbf_part.lef \
	  BENCH_SOURCES="$(ECO_CHECK_SOURCES)/model/xbf_model_pkg.sv $(ECO_CHECK_SOURCES)/tb/xbf_tb.sv" \
	  BENCH_OPTIONS="-I $(ECO_CHECK_SOURCES)/tb"

.PHONY: checks-eco

# ----------------------------------------------------------------------------
# the same checks on the metal database
# ----------------------------------------------------------------------------
# The metal top is the ECO top with spares connected, so it takes the ECO
# partition, and its spare cells are held against the frozen top's record
# and the map of the connections. Two more lines hold every cell in place
# and keep the change to the lower metal and via masks.
METAL_CHECK_SOURCES = $(BUILD_DIR)/eco/metal/src
METAL_CHECK_LINES   = cells_unchanged:xbf_top:check-cells-unchanged wires_held:xbf_top:check-wires-held \
  masks:xbf_top:check-masks

checks-metal:
	@$(MAKE) --no-print-directory checks CHECK_DIR=$(BUILD_DIR)/checks-metal \
	  FINAL_PART_NETLIST=$(SIGNOFF_DIR)/xbf_part_eco/layout/final.v FINAL_TOP_NETLIST=$(SIGNOFF_DIR)/xbf_top_metal/layout/final.v \
	  PART_SPEF_DIR=$(SIGNOFF_DIR)/xbf_part_eco/parasitics TOP_SPEF_DIR=$(SIGNOFF_DIR)/xbf_top_metal/parasitics \
	  CHECK_RTL="$(sort $(wildcard $(METAL_CHECK_SOURCES)/rtl/*.sv))" CHECK_PART_SYNTH=$(BUILD_DIR)/xbf_part_eco/synth.v \
	  CHECK_TOP_SYNTH=$(BUILD_DIR)/xbf_top_metal/synth.v \
	  CHECK_PART_DEF=$(BUILD_DIR)/xbf_part_eco/final.def CHECK_TOP_DEF=$(BUILD_DIR)/xbf_top_metal/final.def \
	  CHECK_TOP_SPARES=$(BUILD_DIR)/xbf_top/spares.txt \
	  CHECK_PART_LEF=$(BUILD_DIR)/xbf_part_eco/xbf_part.lef \
	  BENCH_SOURCES="$(METAL_CHECK_SOURCES)/model/xbf_model_pkg.sv $(METAL_CHECK_SOURCES)/tb/xbf_tb.sv" \
	  BENCH_OPTIONS="-I $(METAL_CHECK_SOURCES)/tb" \
	  VERSION_FIELD=0x02 SPARE_USE=$(METAL_MAP) CHECK_LINES_EXTRA="$(METAL_CHECK_LINES)"

# ----------------------------------------------------------------------------
# cells and masks of the metal change
# ----------------------------------------------------------------------------
CHECK_START_DEF ?= $(BUILD_DIR)/xbf_top_eco/final.def
CHECK_MASKS     ?= $(BUILD_DIR)/xbf_top_metal/masks.txt
MASKS_ALLOWED   ?= mcon met1 via met2

check-cells-unchanged:
	@python3 scripts/def_unchanged.py $(CHECK_START_DEF) $(CHECK_TOP_DEF)

check-masks:
	@python3 scripts/mask_check.py $(CHECK_MASKS) --allow $(MASKS_ALLOWED)

# Every net that the change did not touch keeps its wires exactly.
CHECK_CHANGED_NETS ?= $(BUILD_DIR)/xbf_top_metal/changed_nets.txt

check-wires-held:
	@python3 scripts/wires_held.py $(CHECK_START_DEF) $(CHECK_TOP_DEF) $(CHECK_CHANGED_NETS)

.PHONY: checks-metal check-wires-held

# ----------------------------------------------------------------------------
# the same checks on the revision
# ----------------------------------------------------------------------------
# The revision's top is laid out anew with the ECO partition, from its own
# patched sources. Its spare clusters are placed by a query on the register
# groups, so their names and sizes come from its record, and the spare reach
# line judges whether each is sufficient. Two more lines hold the outline,
# pins and macro places of the 1.1 top, and its feed points.
REV_CHECK_SOURCES  = $(BUILD_DIR)/rev/src
REV_CHECK_SPARES   = $(BUILD_DIR)/xbf_top_rev/spares.txt
REV_SPARE_CLUSTERS = $(if $(wildcard $(REV_CHECK_SPARES)),$(shell awk '!/^\#/ && NF && $$1 != "revision" \
  {count[$$1]++} END {for (name in count) printf "%s=%d ", name, count[name]}' $(REV_CHECK_SPARES)))
REV_CHECK_LINES    = spare_reach:xbf_top_rev:check-spare-reach macros_held:xbf_top_rev:check-macros-held \
  feed_points:xbf_top_rev:check-feed-points reset_stages:xbf_top_rev:check-reset-stages

checks-rev:
	@$(MAKE) --no-print-directory checks CHECK_DIR=$(BUILD_DIR)/checks-rev \
	  FINAL_PART_NETLIST=$(SIGNOFF_DIR)/xbf_part_eco/layout/final.v FINAL_TOP_NETLIST=$(SIGNOFF_DIR)/xbf_top_rev/layout/final.v \
	  PART_SPEF_DIR=$(SIGNOFF_DIR)/xbf_part_eco/parasitics TOP_SPEF_DIR=$(SIGNOFF_DIR)/xbf_top_rev/parasitics \
	  CHECK_RTL="$(sort $(wildcard $(REV_CHECK_SOURCES)/rtl/*.sv))" CHECK_PART_SYNTH=$(BUILD_DIR)/xbf_part_eco/synth.v \
	  CHECK_TOP_SYNTH=$(BUILD_DIR)/xbf_top_rev/synth.v \
	  CHECK_PART_DEF=$(BUILD_DIR)/xbf_part_eco/final.def CHECK_TOP_DEF=$(BUILD_DIR)/xbf_top_rev/final.def \
	  CHECK_TOP_SPARES=$(REV_CHECK_SPARES) \
	  CHECK_PART_LEF=$(BUILD_DIR)/xbf_part_eco/xbf_part.lef \
	  BENCH_SOURCES="$(REV_CHECK_SOURCES)/model/xbf_model_pkg.sv $(REV_CHECK_SOURCES)/tb/xbf_tb.sv" \
	  BENCH_OPTIONS="-I $(REV_CHECK_SOURCES)/tb" \
	  VERSION_FIELD=0x03 SPARE_CLUSTERS="$(REV_SPARE_CLUSTERS)" CHECK_LINES_EXTRA="$(REV_CHECK_LINES)"

# ----------------------------------------------------------------------------
# spare reach of the revision
# ----------------------------------------------------------------------------
# Every top flip-flop must have a sufficient cluster within the first radius
# and a spare buf_4 within the second, both measured on the final layout.
COMMA              = ,
SPARE_REACH_UM    ?= 300
SPARE_REPEATER_UM ?= 120
SPARE_REACH_CHECK  = python3 scripts/spare_reach.py --lef $(CELL_LEF) --limit-um $(SPARE_REACH_UM) \
  --repeater-um $(SPARE_REPEATER_UM)

check-spare-reach:
	@mkdir -p $(CHECK_DIR)
	@$(SPARE_REACH_CHECK) --def $(CHECK_TOP_DEF) --record $(CHECK_TOP_SPARES) > $(CHECK_DIR)/spare_reach.log \
	  || (grep -E '^(over|spare_reach)' $(CHECK_DIR)/spare_reach.log; false)
	@grep '^spare_reach' $(CHECK_DIR)/spare_reach.log

# ----------------------------------------------------------------------------
# macro places and feed points of the revision
# ----------------------------------------------------------------------------
# Standard cells may move. Outline, pins and every macro's master, place and
# orientation must equal the start's.
check-macros-held:
	@python3 scripts/def_unchanged.py --macros-only $(CHECK_START_DEF) $(CHECK_TOP_DEF)

# The feed points of a DEF's supply pins, against those of a sign-off power
# file, comments aside: DEF, power file, work folder.
CHECK_POWER_FILE ?= signoff/xbf_top.power.toml

define same_feed_points
	@mkdir -p $(3)
	@python3 scripts/power_sources.py --def $(1) --out $(3)/feed_points.toml
	@grep -v '^#' $(3)/feed_points.toml > $(3)/feed_points.body
	@if grep -v '^#' $(2) | cmp -s - $(3)/feed_points.body; then \
	  echo "feed_points: PASS: the supply pins of $(1) are the feed points of $(2)"; \
	else \
	  echo "feed_points: FAIL: the supply pins of $(1) differ from the feed points of $(2)"; exit 1; fi
endef

check-feed-points:
	$(call same_feed_points,$(CHECK_TOP_DEF),$(CHECK_POWER_FILE),$(CHECK_DIR)/feed_points)

# ----------------------------------------------------------------------------
# failing cases of the revision's checks
# ----------------------------------------------------------------------------
# The macro case also moves, renames and adds standard cells, which must not
# count.
check-cases-rev:
	$(call expect_failure,def_macro_moved,python3 scripts/def_unchanged.py --macros-only \
	  tests/cases/def_macro_moved/start.def tests/cases/def_macro_moved/final.def,macros: 2 entries differ)
	$(call expect_failure,feed_points_moved,$(MAKE) --no-print-directory -f scripts/checks.mk check-feed-points \
	  CHECK_DIR=$(CHECK_DIR)/cases/feed_points_moved CHECK_TOP_DEF=tests/cases/feed_points_moved/final.def,feed_points: FAIL: the supply pins)
	$(call expect_failure,spare_reach_bad,$(SPARE_REACH_CHECK) --def tests/cases/spare_reach_bad/final.def \
	  --record tests/cases/spare_reach_bad/spares.txt,FAIL: 1 flip-flops beyond 300.0 um of a sufficient cluster$(COMMA) 1 flip-flops beyond 120.0 um of a spare buf_4$(COMMA) 1 spare tie nets routed above met2)
	@echo "cases: 3 passed, 0 failed"

.PHONY: checks-rev check-macros-held check-feed-points check-cases-rev check-spare-reach
