# ============================================================================
# rules.mk : metal-only change of the routed 1.1 ECO top
# ============================================================================
METAL_DIR       = $(BUILD_DIR)/xbf_top_metal
METAL_START     = $(BUILD_DIR)/xbf_top_eco/final.odb
METAL_START_DEF = $(BUILD_DIR)/xbf_top_eco/final.def
METAL_START_GDS = $(BUILD_DIR)/xbf_top_eco/final.gds
METAL_PART_LEF  = $(BUILD_DIR)/xbf_top_eco/views/xbf_part.lef
METAL_PART_DIR  = $(BUILD_DIR)/xbf_part_eco
METAL_LEFS      = $(SRAM_LEFS) $(METAL_PART_LEF)
METAL_ENV       = TOP_MACRO_LEFS="$(METAL_LEFS)" TOP_PART_VIEW_DIR=$(METAL_PART_DIR) RESULTS=$(METAL_DIR)
METAL_SCRIPTS   = flow/xbf_top_metal/map.tcl flow/xbf_top_metal/settings.tcl

# ----------------------------------------------------------------------------
# connections, routing of the changed nets, splice
# ----------------------------------------------------------------------------
$(METAL_DIR)/1_connect.sum: $(METAL_START) $(METAL_LEFS) flow/xbf_top_metal/connect.tcl $(METAL_SCRIPTS) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(METAL_DIR)/1_connect.def: $(METAL_DIR)/1_connect.sum
	$(METAL_ENV) STAGE_INPUT=$(METAL_START) \
	  $(PNR) flow/xbf_top_metal/connect.tcl > $(METAL_DIR)/1_connect.log 2>&1 || (tail -20 $(METAL_DIR)/1_connect.log; false)
	@grep '^connect:' $(METAL_DIR)/1_connect.log

$(METAL_DIR)/changed_nets.txt $(METAL_DIR)/changes.txt: $(METAL_DIR)/1_connect.def

$(METAL_DIR)/1_prune.def: $(METAL_DIR)/1_connect.def flow/xbf_top_metal/prune.py
	python3 flow/xbf_top_metal/prune.py --def $< --changes $(METAL_DIR)/changes.txt --lef $(CELL_LEF) \
	  --out $@ --anchors $(METAL_DIR)/anchors.txt

$(METAL_DIR)/anchors.txt: $(METAL_DIR)/1_prune.def

# The scratch copy holds each branch net's other pins apart from its kept
# wires, so the router marks li1 there. Any other marker fails the stage.
$(METAL_DIR)/2_route.def: $(METAL_DIR)/1_prune.def flow/xbf_top_metal/route.tcl flow/xbf_top_metal/markers.py \
  $(METAL_SCRIPTS) $(TOP_ROUTE)
	$(METAL_ENV) STAGE_INPUT=$< \
	  $(PNR) flow/xbf_top_metal/route.tcl > $(METAL_DIR)/2_route.log 2>&1 || (tail -20 $(METAL_DIR)/2_route.log; false)
	@grep -E '^route:' $(METAL_DIR)/2_route.log
	python3 flow/xbf_top_metal/markers.py --report $(METAL_DIR)/2_route.drc.rpt --def $< --anchors $(METAL_DIR)/anchors.txt \
	  || (rm -f $@; false)

$(METAL_DIR)/3_splice.def: $(METAL_DIR)/1_prune.def $(METAL_DIR)/2_route.def flow/xbf_top_metal/splice.py
	python3 flow/xbf_top_metal/splice.py --pruned $(METAL_DIR)/1_prune.def --routed $(METAL_DIR)/2_route.def \
	  --changed $(METAL_DIR)/changed_nets.txt --anchors $(METAL_DIR)/anchors.txt --out $@

$(METAL_DIR)/3_splice.odb: $(METAL_DIR)/3_splice.def flow/xbf_top_metal/load.tcl
	$(METAL_ENV) STAGE_INPUT=$< \
	  $(PNR) flow/xbf_top_metal/load.tcl > $(METAL_DIR)/3_splice.log 2>&1 || (tail -20 $(METAL_DIR)/3_splice.log; false)

# ----------------------------------------------------------------------------
# final database, checks and timing
# ----------------------------------------------------------------------------
$(METAL_DIR)/final.odb: $(METAL_DIR)/3_splice.odb flow/common/finish.tcl $(FLOW_BASE) flow/xbf_top/setup.tcl $(TOP_ROUTE)
	DESIGN=xbf_top STAGE=final STAGE_INPUT=$< $(METAL_ENV) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(METAL_PART_DIR)/xbf_part.slow.lib" \
	  $(PNR) flow/common/finish.tcl > $(METAL_DIR)/final.log 2>&1 || (tail -30 $(METAL_DIR)/final.log; false)

$(METAL_DIR)/final.def $(METAL_DIR)/final.v $(TOP_CORNERS:%=$(METAL_DIR)/final.%.spef): $(METAL_DIR)/final.odb

$(METAL_DIR)/final.checked: $(METAL_DIR)/final.odb flow/common/final_checks.tcl flow/xbf_top/setup.tcl
	CHECK_SETUP=flow/xbf_top/setup.tcl CHECK_DEF=$(METAL_DIR)/final.def CHECK_RESULTS=$(METAL_DIR) \
	  TOP_MACRO_LEFS="$(METAL_LEFS)" \
	  $(FINAL_CHECK) > $(METAL_DIR)/final.checks.log 2>&1 || (grep -E '^FAIL|Error' $(METAL_DIR)/final.checks.log; false)
	@grep -E '^(PASS|final checks)' $(METAL_DIR)/final.checks.log
	@touch $@

$(METAL_DIR)/final.timing.%.rpt: $(METAL_DIR)/final.odb $(METAL_DIR)/final.%.spef $(METAL_PART_DIR)/xbf_part.%.lib \
  flow/common/final_timing.tcl $(FLOW_BASE) flow/xbf_top/setup.tcl $(TOP_ROUTE)
	DESIGN=xbf_top STAGE=final_timing STAGE_INPUT=$< $(METAL_ENV) CORNERS=$* \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(METAL_PART_DIR)/xbf_part.$*.lib" \
	  $(PNR) flow/common/final_timing.tcl > $(METAL_DIR)/final.timing.$*.log 2>&1 || (tail -30 $(METAL_DIR)/final.timing.$*.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(METAL_DIR)/final.timing.$*.log
	@grep '^timing:' $(METAL_DIR)/final.timing.$*.log

# Slew, load and fanout limits at both corners, which the timing reports list
# after their paths. A violator of either corner fails.
top-metal-electrical: $(METAL_DIR)/final.timing.slow.rpt $(METAL_DIR)/final.timing.fast.rpt
	@for corner in slow fast; do \
	  echo "electrical: $$corner: $$(awk '/^max (slew|capacitance|fanout)/,0' $(METAL_DIR)/final.timing.$$corner.rpt \
	    | grep -c VIOLATED) pins over their limits"; done
	@! awk '/^max (slew|capacitance|fanout)/,0' $(METAL_DIR)/final.timing.slow.rpt $(METAL_DIR)/final.timing.fast.rpt \
	  | grep -q VIOLATED

# ----------------------------------------------------------------------------
# GDS and the layers that differ from the start
# ----------------------------------------------------------------------------
METAL_CELL_GDS = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds) $(METAL_PART_DIR)/final.gds

$(METAL_DIR)/final.gds: $(METAL_DIR)/final.def flow/xbf_top/gds.py $(PLATFORM_DIR)/sky130hd.lyt $(METAL_CELL_GDS) $(METAL_LEFS)
	$(KLAYOUT) -zz -r flow/xbf_top/gds.py -rd def_file=$(METAL_DIR)/final.def \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(METAL_LEFS)" -rd cell_gds="$(METAL_CELL_GDS)" \
	  -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd top=xbf_top -rd blocks=xbf_part \
	  -rd out=$@ > $(METAL_DIR)/final.gds.log 2>&1 || (tail -20 $(METAL_DIR)/final.gds.log; false)
	@grep '^gds:' $(METAL_DIR)/final.gds.log

$(METAL_DIR)/masks.txt: $(METAL_START_GDS) $(METAL_DIR)/final.gds flow/xbf_top_metal/masks.py
	$(KLAYOUT) -zz -r flow/xbf_top_metal/masks.py -rd start=$(METAL_START_GDS) -rd final=$(METAL_DIR)/final.gds \
	  -rd out=$@ > $(METAL_DIR)/masks.log 2>&1 || (tail -20 $(METAL_DIR)/masks.log; false)
	@cat $@

# ----------------------------------------------------------------------------
# targets
# ----------------------------------------------------------------------------
METAL_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/xbf_top_metal

.PHONY: top-metal top-metal-timing top-metal-gds top-metal-masks top-metal-signoff top-metal-release top-metal-electrical
top-metal:        $(METAL_DIR)/final.odb
top-metal-timing: $(TOP_CORNERS:%=$(METAL_DIR)/final.timing.%.rpt)
top-metal-gds:    $(METAL_DIR)/final.gds
top-metal-masks:  $(METAL_DIR)/masks.txt
top-metal-signoff: $(METAL_DIR)/final.checked top-metal-timing top-metal-gds top-metal-masks $(METAL_DIR)/synth.v \
  $(BUILD_DIR)/eco/metal/src/applied

top-metal-release: top-metal-signoff
	$(SIGNOFF) run signoff/xbf_top_metal.toml $(SIGNOFF_BARS) --out $(METAL_SIGNOFF_OUT) -j 8

# ----------------------------------------------------------------------------
# synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The layout is not built from this netlist. It stands as the reference of the
# equivalence checks against the changed layout.
METAL_RTL = $(BUILD_DIR)/eco/metal/src/rtl

$(METAL_DIR)/synth.v: $(BUILD_DIR)/eco/metal/src/applied $(TOP_SDC) $(SRAM_LIBS) tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)
	SYNTH_TOP=xbf_top SYNTH_RTL=$(METAL_RTL)/xbf_top.sv SYNTH_LIBRARY=$(METAL_RTL) SYNTH_SDC=$(TOP_SDC) SYNTH_KEEP= \
	  SYNTH_BLACKBOXES=xbf_part SYNTH_LIBS="$(LIB_SLOW) $(SRAM_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	  SYNTH_NETLIST=$@ SYNTH_HINTS=$(METAL_DIR)/hints \
	  $(SYNTH) > $(METAL_DIR)/synth.log 2>&1 || (tail -20 $(METAL_DIR)/synth.log; false)
	@grep -E '^(cells|registers|area|worst slack)' $(METAL_DIR)/synth.log

# ----------------------------------------------------------------------------
# committed picture of the changed wires, generated by picture.py
# ----------------------------------------------------------------------------
doc/pictures/xbf_top_metal.png: $(METAL_START_GDS) $(METAL_DIR)/final.gds flow/xbf_top_metal/picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/xbf_top_metal/picture.py -rd start=$(METAL_START_GDS) \
	  -rd final=$(METAL_DIR)/final.gds -rd out=$@ > $(METAL_DIR)/picture.log 2>&1 || (tail -20 $(METAL_DIR)/picture.log; false)

.PHONY: top-metal-picture
top-metal-picture: doc/pictures/xbf_top_metal.png
