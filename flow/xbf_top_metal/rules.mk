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
METAL_ENV       = TOP_MACRO_LEFS="$(METAL_LEFS)" TOP_PART_VIEW_DIR=$(METAL_PART_DIR)
METAL_SCRIPTS   = flow/xbf_top_metal/settings.tcl
METAL_MAP       = flow/xbf_top_metal/maps/lane_input.tcl

# ----------------------------------------------------------------------------
# layout stage of one mapping
# ----------------------------------------------------------------------------
# $(1) folder, $(2) spare mapping, and optionally another routed top as the
# start: $(3) its database, $(4) its partition LEF, $(5) its partition views.
# The configuration's own mapping and each trial mapping run the same stage,
# each in its own folder, from the ECO top unless a start is given.
metal_env = TOP_MACRO_LEFS="$(1)" TOP_PART_VIEW_DIR=$(2)

define metal_layout
$(call metal_stage,$(1),$(2),$(or $(3),$(METAL_START)),$(SRAM_LEFS) $(or $(4),$(METAL_PART_LEF)),$(or $(5),$(METAL_PART_DIR)))
endef

# $(1) folder, $(2) mapping, $(3) start database, $(4) macro LEFs,
# $(5) partition views
define metal_stage
$(1)/1_connect.sum: $(3) $(4) flow/xbf_top_metal/connect.tcl $(2) $(METAL_SCRIPTS) FORCE
	@mkdir -p $$(@D)
	@$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(1)/1_connect.def: $(1)/1_connect.sum
	$(call metal_env,$(4),$(5)) RESULTS=$(1) METAL_MAP=$(2) STAGE_INPUT=$(3) \
	  $(PNR) flow/xbf_top_metal/connect.tcl > $(1)/1_connect.log 2>&1 || (tail -20 $(1)/1_connect.log; false)
	@grep '^connect:' $(1)/1_connect.log

$(1)/changed_nets.txt $(1)/changes.txt: $(1)/1_connect.def

$(1)/1_prune.def: $(1)/1_connect.def flow/xbf_top_metal/prune.py
	python3 flow/xbf_top_metal/prune.py --def $$< --changes $(1)/changes.txt --lef $(CELL_LEF) \
	  --out $$@ --anchors $(1)/anchors.txt --stubs $(1)/stubs.txt

$(1)/anchors.txt: $(1)/1_prune.def

# The scratch copy holds each branch net's other pins apart from its kept
# wires, so the router marks li1 there. Any other marker fails the stage.
$(1)/2_route.def: $(1)/1_prune.def flow/xbf_top_metal/route.tcl flow/xbf_top_metal/markers.py \
  $(METAL_SCRIPTS) $(TOP_ROUTE)
	$(call metal_env,$(4),$(5)) RESULTS=$(1) STAGE_INPUT=$$< \
	  $(PNR) flow/xbf_top_metal/route.tcl > $(1)/2_route.log 2>&1 || (tail -20 $(1)/2_route.log; false)
	@grep -E '^route:' $(1)/2_route.log
	python3 flow/xbf_top_metal/markers.py --report $(1)/2_route.drc.rpt --def $$< --anchors $(1)/anchors.txt \
	  || (rm -f $$@; false)

$(1)/3_splice.def: $(1)/1_prune.def $(1)/2_route.def flow/xbf_top_metal/splice.py
	python3 flow/xbf_top_metal/splice.py --pruned $(1)/1_prune.def --routed $(1)/2_route.def \
	  --changed $(1)/changed_nets.txt --anchors $(1)/anchors.txt --out $$@

$(1)/3_splice.odb: $(1)/3_splice.def flow/xbf_top_metal/load.tcl
	$(call metal_env,$(4),$(5)) RESULTS=$(1) STAGE_INPUT=$$< \
	  $(PNR) flow/xbf_top_metal/load.tcl > $(1)/3_splice.log 2>&1 || (tail -20 $(1)/3_splice.log; false)

$(1)/final.odb: $(1)/3_splice.odb flow/common/finish.tcl $(FLOW_BASE) flow/xbf_top/setup.tcl $(TOP_ROUTE)
	DESIGN=xbf_top STAGE=final STAGE_INPUT=$$< $(call metal_env,$(4),$(5)) RESULTS=$(1) \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(5)/xbf_part.slow.lib" \
	  $(PNR) flow/common/finish.tcl > $(1)/final.log 2>&1 || (tail -30 $(1)/final.log; false)

$(1)/final.def $(1)/final.v $(TOP_CORNERS:%=$(1)/final.%.spef): $(1)/final.odb

$(1)/final.timing.%.rpt: $(1)/final.odb $(1)/final.%.spef $(5)/xbf_part.%.lib \
  flow/common/final_timing.tcl $(FLOW_BASE) flow/xbf_top/setup.tcl $(TOP_ROUTE)
	DESIGN=xbf_top STAGE=final_timing STAGE_INPUT=$$< $(call metal_env,$(4),$(5)) RESULTS=$(1) CORNERS=$$* \
	  TOP_MACRO_LIBS="$(SRAM_LIBS) $(5)/xbf_part.$$*.lib" \
	  $(PNR) flow/common/final_timing.tcl > $(1)/final.timing.$$*.log 2>&1 || (tail -30 $(1)/final.timing.$$*.log; false)
	@! grep -E '$(PNR_UNMATCHED)' $(1)/final.timing.$$*.log
	@grep '^timing:' $(1)/final.timing.$$*.log

$(1)/final.checked: $(1)/final.odb flow/common/final_checks.tcl flow/xbf_top/setup.tcl
	CHECK_SETUP=flow/xbf_top/setup.tcl CHECK_DEF=$(1)/final.def CHECK_RESULTS=$(1) \
	  TOP_MACRO_LEFS="$(4)" \
	  $(FINAL_CHECK) > $(1)/final.checks.log 2>&1 || (grep -E '^FAIL|Error' $(1)/final.checks.log; false)
	@grep -E '^(PASS|final checks)' $(1)/final.checks.log
	@touch $$@

# Slew, load and fanout limits at both corners, which the timing reports list
# after their paths.
$(1)/electrical.txt: $(1)/final.timing.slow.rpt $(1)/final.timing.fast.rpt flow/xbf_top_metal/electrical.sh
	flow/xbf_top_metal/electrical.sh $(1) > $$@.tmp && mv $$@.tmp $$@
endef

$(eval $(call metal_layout,$(METAL_DIR),$(METAL_MAP)))

# A violator at either corner fails.
top-metal-electrical: $(METAL_DIR)/electrical.txt
	@cat $<
	@grep -q '^electrical: pass' $<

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
