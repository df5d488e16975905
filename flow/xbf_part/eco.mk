# ============================================================================
# eco.mk : beam output ECO on the routed partition
# ============================================================================
FROZEN_PART_DIR     ?= $(BUILD_DIR)/xbf_part
ECO_SOURCE_DIR      ?= $(BUILD_DIR)/eco/src
PART_ECO_DIR         = $(BUILD_DIR)/xbf_part_eco
PART_ECO_THREADS    ?= 4
PART_ECO_REGISTERS  ?= u_output.beam_data[*]

# A spare serves a cell of its own master, or with type a cell of its own
# function at any drive strength.
PART_ECO_SPARES     ?= type

# Scripts that set their own thread count run on this many cores.
PART_ECO_CORES      ?= taskset -c 0-$(shell echo $$(($(PART_ECO_THREADS) - 1)))
PART_ECO_PNR         = $(subst -threads 8,-threads $(PART_ECO_THREADS),$(PNR))

PART_ECO_RTL         = $(sort $(wildcard $(ECO_SOURCE_DIR)/rtl/*.sv))

# ----------------------------------------------------------------------------
# synthesis of the patched sources
# ----------------------------------------------------------------------------
# The whole partition is synthesized again by the same script, so that the
# registers carry the names of the frozen netlist.
$(PART_ECO_DIR)/synth.sum: $(ECO_SOURCE_DIR)/applied $(PART_ECO_RTL) $(PART_SDC) tools/synth.tcl tools/tools.mk FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(PART_ECO_DIR)/synth.v: $(PART_ECO_DIR)/synth.sum
	@mkdir -p $(@D)
	SYNTH_TOP=xbf_part SYNTH_RTL=$(ECO_SOURCE_DIR)/rtl/xbf_part.sv SYNTH_LIBRARY=$(ECO_SOURCE_DIR)/rtl \
	  SYNTH_SDC=$(PART_SDC) SYNTH_KEEP="" SYNTH_LIBS="$(LIB_SLOW)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	  SYNTH_NETLIST=$@ SYNTH_HINTS=$(PART_ECO_DIR)/hints \
	  $(PART_ECO_CORES) $(SYNTH) > $(PART_ECO_DIR)/synth.log 2>&1 || (tail -20 $(PART_ECO_DIR)/synth.log; false)
	@grep -E '^(cells|registers|area|worst slack)' $(PART_ECO_DIR)/synth.log

# fan-in cones of the changed registers
$(PART_ECO_DIR)/cone.tcl: $(PART_ECO_DIR)/synth.v flow/xbf_part/eco_cone.py
	python3 flow/xbf_part/eco_cone.py --netlist $< --liberty $(LIB_SLOW) --registers '$(PART_ECO_REGISTERS)' --out $@

# ----------------------------------------------------------------------------
# change of the routed database
# ----------------------------------------------------------------------------
$(PART_ECO_DIR)/final.sum: $(FROZEN_PART_DIR)/final.odb $(PART_ECO_DIR)/cone.tcl flow/xbf_part/eco.tcl $(FLOW_BASE) \
  flow/xbf_part/setup.tcl $(PART_ROUTE) $(PART_SDC) FORCE
	@STAMP_TEXT="$(PART_ECO_SPARES)" $(STAMP) $@ $(filter-out FORCE,$^)

$(PART_ECO_DIR)/final.odb: $(PART_ECO_DIR)/final.sum
	DESIGN=xbf_part STAGE=final STAGE_INPUT=$(FROZEN_PART_DIR)/final.odb RESULTS=$(PART_ECO_DIR) \
	  ECO_CONE=$(PART_ECO_DIR)/cone.tcl ECO_SPARES=$(PART_ECO_SPARES) ECO_THREADS=$(PART_ECO_THREADS) \
	  $(PART_ECO_PNR) flow/xbf_part/eco.tcl > $(PART_ECO_DIR)/final.log 2>&1 || (tail -30 $(PART_ECO_DIR)/final.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(PART_ECO_DIR)/final.log
	@grep '^eco:' $(PART_ECO_DIR)/final.log

PART_ECO_SPEFS = $(PART_CORNERS:%=$(PART_ECO_DIR)/final.%.spef)
$(PART_ECO_DIR)/final.def $(PART_ECO_DIR)/final.v $(PART_ECO_SPEFS): $(PART_ECO_DIR)/final.odb

# ----------------------------------------------------------------------------
# timing, one corner a session
# ----------------------------------------------------------------------------
$(PART_ECO_DIR)/final.timing.%.rpt: $(PART_ECO_DIR)/final.odb $(PART_ECO_DIR)/final.%.spef flow/common/final_timing.tcl \
  $(FLOW_BASE) flow/xbf_part/setup.tcl $(PART_ROUTE)
	DESIGN=xbf_part STAGE=final_timing STAGE_INPUT=$< RESULTS=$(PART_ECO_DIR) CORNERS=$* \
	  $(PART_ECO_CORES) $(PART_ECO_PNR) flow/common/final_timing.tcl > $(PART_ECO_DIR)/final.timing.$*.log 2>&1 \
	  || (tail -30 $(PART_ECO_DIR)/final.timing.$*.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(PART_ECO_DIR)/final.timing.$*.log
	@grep '^timing:' $(PART_ECO_DIR)/final.timing.$*.log

# ----------------------------------------------------------------------------
# GDS and views
# ----------------------------------------------------------------------------
$(PART_ECO_DIR)/final.gds: $(PART_ECO_DIR)/final.def flow/common/gds.py $(PLATFORM_DIR)/sky130hd.lyt \
  $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
	$(KLAYOUT) -zz -r flow/common/gds.py -rd def_file=$< -rd lef_files="$(TECH_LEF) $(CELL_LEF)" \
	  -rd cell_gds=$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd top=xbf_part \
	  -rd out=$@ > $(PART_ECO_DIR)/final.gds.log 2>&1 || (tail -20 $(PART_ECO_DIR)/final.gds.log; false)
	@grep '^gds:' $(PART_ECO_DIR)/final.gds.log

$(PART_ECO_DIR)/views.sdc: $(PART_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(PART_ECO_DIR)/xbf_part.%.lib: $(PART_ECO_DIR)/final.odb $(PART_ECO_DIR)/final.%.spef $(PART_ECO_DIR)/views.sdc \
  flow/common/block_views.tcl flow/xbf_part/setup.tcl
	DESIGN=xbf_part STAGE_INPUT=$< RESULTS=$(PART_ECO_DIR) CORNER=$* VIEW_SDC=$(PART_ECO_DIR)/views.sdc \
	  $(PART_ECO_CORES) $(PART_ECO_PNR) flow/common/block_views.tcl > $(PART_ECO_DIR)/views.$*.log 2>&1 \
	  || (tail -30 $(PART_ECO_DIR)/views.$*.log; false)

$(PART_ECO_DIR)/xbf_part.lef: $(PART_ECO_DIR)/xbf_part.slow.lib

# ----------------------------------------------------------------------------
# equivalence with the patched RTL
# ----------------------------------------------------------------------------
$(PART_ECO_DIR)/final.equiv: $(PART_ECO_DIR)/final.v $(PART_ECO_DIR)/synth.v tools/equiv.sh
	$(PART_ECO_CORES) $(EQUIV_RUN) $(PART_ECO_DIR)/equiv xbf_part $< $(PART_ECO_DIR)/hints $(LIB_SLOW) $(ECO_SOURCE_DIR)/rtl
	@touch $@

# ----------------------------------------------------------------------------
# sign-off
# ----------------------------------------------------------------------------
PART_ECO_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/xbf_part_eco

part-eco-signoff: part-eco-views $(PART_ECO_DIR)/final.gds signoff/xbf_part_eco.frozen.toml
	$(SIGNOFF) run signoff/xbf_part_eco.toml -D build=$(BUILD_DIR) -D frozen=$(FROZEN_PART_DIR) \
	  $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) --out $(PART_ECO_SIGNOFF_OUT) -j $(PART_ECO_THREADS)

.PHONY: part-eco-synth part-eco-cone part-eco-layout part-eco-timing part-eco-gds part-eco-views part-eco-equiv part-eco-signoff
part-eco-synth:  $(PART_ECO_DIR)/synth.v
part-eco-cone:   $(PART_ECO_DIR)/cone.tcl
part-eco-layout: $(PART_ECO_DIR)/final.odb
part-eco-timing: $(PART_CORNERS:%=$(PART_ECO_DIR)/final.timing.%.rpt)
part-eco-gds:    $(PART_ECO_DIR)/final.gds
part-eco-views:  $(PART_ECO_DIR)/xbf_part.lef $(PART_CORNERS:%=$(PART_ECO_DIR)/xbf_part.%.lib)
part-eco-equiv:  $(PART_ECO_DIR)/final.equiv

# frozen table of the sign-off, from the stage's change list
signoff/xbf_part_eco.frozen.toml: $(PART_ECO_DIR)/final.odb flow/xbf_part/eco_frozen.py
	python3 flow/xbf_part/eco_frozen.py --changes $(PART_ECO_DIR)/eco.changes.txt --out $@
