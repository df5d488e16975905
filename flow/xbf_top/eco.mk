# ============================================================================
# eco.mk : top with the ECO partition in all four placements
# ============================================================================
FROZEN_TOP_DIR ?= $(BUILD_DIR)/xbf_top
TOP_ECO_DIR     = $(BUILD_DIR)/xbf_top_eco
TOP_ECO_PART_LEF = $(TOP_ECO_DIR)/views/xbf_part.lef
TOP_ECO_PART_VIEWS = $(PART_CORNERS:%=$(PART_ECO_DIR)/xbf_part.%.lib)

# The ECO partition's abstract gets the same gate area on its inputs as the
# frozen one.
$(TOP_ECO_PART_LEF): $(PART_ECO_DIR)/xbf_part.lef flow/xbf_top/gate_area.awk
	@mkdir -p $(@D)
	awk -v area=0.06 -f flow/xbf_top/gate_area.awk $< > $@

# ----------------------------------------------------------------------------
# database
# ----------------------------------------------------------------------------
# The frozen top is read with the ECO partition's abstract and views. Its
# cells, wires and parasitics stay as they are.
$(TOP_ECO_DIR)/final.sum: $(FROZEN_TOP_DIR)/final.odb $(TOP_ECO_PART_LEF) $(TOP_PART_LEF) $(TOP_ECO_PART_VIEWS) \
  $(FROZEN_TOP_DIR)/final.slow.spef $(FROZEN_TOP_DIR)/final.fast.spef flow/xbf_top/eco.tcl \
  flow/xbf_top/open.tcl flow/xbf_top/setup.tcl $(TOP_ROUTE) $(TOP_SDC) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP_ECO_DIR)/final.odb: $(TOP_ECO_DIR)/final.sum
	DESIGN=xbf_top STAGE=final STAGE_INPUT=$(FROZEN_TOP_DIR)/final.odb RESULTS=$(TOP_ECO_DIR) \
	  FROZEN_RESULTS=$(FROZEN_TOP_DIR) ECO_PART_LEF=$(TOP_ECO_PART_LEF) FROZEN_PART_LEF=$(TOP_PART_LEF) \
	  TOP_MACRO_LEFS="$(SRAM_LEFS) $(TOP_ECO_PART_LEF)" TOP_MACRO_LIBS="$(SRAM_LIBS) $(PART_ECO_DIR)/xbf_part.slow.lib" \
	  TOP_PART_VIEW_DIR=$(PART_ECO_DIR) \
	  $(PNR) flow/xbf_top/eco.tcl > $(TOP_ECO_DIR)/final.log 2>&1 || (tail -30 $(TOP_ECO_DIR)/final.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(TOP_ECO_DIR)/final.log
	@grep '^eco:' $(TOP_ECO_DIR)/final.log

$(TOP_ECO_DIR)/final.def $(TOP_ECO_DIR)/final.v: $(TOP_ECO_DIR)/final.odb

# The top's own wires are unchanged, so its parasitics are the frozen ones.
$(TOP_CORNERS:%=$(TOP_ECO_DIR)/final.%.spef): $(TOP_ECO_DIR)/final.%.spef: $(FROZEN_TOP_DIR)/final.%.spef $(TOP_ECO_DIR)/final.odb
	cp $< $@

# ----------------------------------------------------------------------------
# timing, one corner a session, and final checks
# ----------------------------------------------------------------------------
$(TOP_ECO_DIR)/final.timing.%.rpt: $(TOP_ECO_DIR)/final.odb $(TOP_ECO_DIR)/final.%.spef $(PART_ECO_DIR)/xbf_part.%.lib \
  flow/common/final_timing.tcl $(FLOW_BASE) flow/xbf_top/setup.tcl $(TOP_ROUTE)
	DESIGN=xbf_top STAGE=final_timing STAGE_INPUT=$< RESULTS=$(TOP_ECO_DIR) CORNERS=$* \
	  TOP_MACRO_LEFS="$(SRAM_LEFS) $(TOP_ECO_PART_LEF)" TOP_MACRO_LIBS="$(SRAM_LIBS) $(PART_ECO_DIR)/xbf_part.$*.lib" \
	  $(PNR) flow/common/final_timing.tcl > $(TOP_ECO_DIR)/final.timing.$*.log 2>&1 || (tail -30 $(TOP_ECO_DIR)/final.timing.$*.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(TOP_ECO_DIR)/final.timing.$*.log
	@grep '^timing:' $(TOP_ECO_DIR)/final.timing.$*.log

$(TOP_ECO_DIR)/final.checked: $(TOP_ECO_DIR)/final.odb flow/common/final_checks.tcl flow/xbf_top/setup.tcl
	CHECK_SETUP=flow/xbf_top/setup.tcl CHECK_DEF=$(TOP_ECO_DIR)/final.def CHECK_RESULTS=$(TOP_ECO_DIR) \
	  TOP_MACRO_LEFS="$(SRAM_LEFS) $(TOP_ECO_PART_LEF)" \
	  $(FINAL_CHECK) > $(TOP_ECO_DIR)/final.checks.log 2>&1 || (grep -E '^FAIL|Error' $(TOP_ECO_DIR)/final.checks.log; false)
	@grep -E '^(PASS|final checks)' $(TOP_ECO_DIR)/final.checks.log
	@touch $@

# Sign-off's frozen check refuses a start that equals the final layout, as
# the top's DEF does here, so its netlist is compared there and its outline,
# pins and placement here.
$(TOP_ECO_DIR)/unchanged.checked: $(FROZEN_TOP_DIR)/final.def $(TOP_ECO_DIR)/final.def scripts/def_unchanged.py
	python3 scripts/def_unchanged.py $(FROZEN_TOP_DIR)/final.def $(TOP_ECO_DIR)/final.def
	@touch $@

# ----------------------------------------------------------------------------
# GDS with the ECO partition
# ----------------------------------------------------------------------------
TOP_ECO_CELL_GDS = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds) $(PART_ECO_DIR)/final.gds

$(TOP_ECO_DIR)/final.gds.sum: $(TOP_ECO_DIR)/final.def flow/xbf_top/gds.py $(PLATFORM_DIR)/sky130hd.lyt $(TOP_ECO_CELL_GDS) \
  $(SRAM_LEFS) $(TOP_ECO_PART_LEF) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP_ECO_DIR)/final.gds: $(TOP_ECO_DIR)/final.gds.sum
	$(KLAYOUT) -zz -r flow/xbf_top/gds.py -rd def_file=$(TOP_ECO_DIR)/final.def \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(TOP_ECO_PART_LEF)" -rd cell_gds="$(TOP_ECO_CELL_GDS)" \
	  -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd top=xbf_top -rd blocks=xbf_part \
	  -rd out=$@ > $(TOP_ECO_DIR)/final.gds.log 2>&1 || (tail -20 $(TOP_ECO_DIR)/final.gds.log; false)
	@grep '^gds:' $(TOP_ECO_DIR)/final.gds.log

# ----------------------------------------------------------------------------
# sign-off
# ----------------------------------------------------------------------------
TOP_ECO_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/xbf_top_eco

.PHONY: top-eco top-eco-timing top-eco-gds top-eco-signoff top-eco-signoff-run
top-eco:         $(TOP_ECO_DIR)/final.odb
top-eco-timing:  $(TOP_CORNERS:%=$(TOP_ECO_DIR)/final.timing.%.rpt)
top-eco-gds:     $(TOP_ECO_DIR)/final.gds
top-eco-signoff: $(TOP_ECO_DIR)/final.checked $(TOP_ECO_DIR)/unchanged.checked top-eco-timing top-eco-gds

top-eco-signoff-run: top-eco-signoff
	$(SIGNOFF) run signoff/xbf_top_eco.toml --out $(TOP_ECO_SIGNOFF_OUT) -j 8
