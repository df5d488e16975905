# ============================================================================
# rules.mk : synthesis and layout of the top, floorplan to placement
# ============================================================================
TOP_DIR        = $(BUILD_DIR)/xbf_top
TOP_SDC        = constraints/xbf_top.func.sdc

# The partition enters as its abstract and slow timing view.
PART_ABSTRACT ?= $(BUILD_DIR)/xbf_part/xbf_part.lef
PART_VIEW     ?= $(BUILD_DIR)/xbf_part/xbf_part.slow.lib

# The SRAM LEFs state no gate area on their inputs, so nets into them would
# pass the antenna check unrepaired. The flow reads copies that do.
SRAM_LEFS      = $(SRAMS:%=$(KIT_DIR)/%.lef)

$(KIT_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

TOP_MACRO_LEFS = $(SRAM_LEFS) $(PART_ABSTRACT)
TOP_MACRO_LIBS = $(SRAM_LIBS) $(PART_VIEW)
TOP_VIEWS      = $(TOP_SDC) $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS)
export TOP_MACRO_LEFS TOP_MACRO_LIBS

# ----------------------------------------------------------------------------
# stages
# ----------------------------------------------------------------------------
# Synthesis leaves the partitions as black boxes.
$(TOP_DIR)/synth.v: export SYNTH_BLACKBOXES = xbf_part
$(eval $(call synthesis_stage,xbf_top,$(TOP_SDC),,$(SRAM_LIBS)))

$(eval $(call layout_stage,xbf_top,1_floorplan,$(TOP_DIR)/synth.v,flow/xbf_top/floorplan.tcl,flow/common/scan.tcl $(TOP_VIEWS)))
$(eval $(call layout_stage,xbf_top,2_grid,$(TOP_DIR)/1_floorplan.odb,flow/xbf_top/grid.tcl,$(TOP_VIEWS)))
$(eval $(call layout_stage,xbf_top,3_pins,$(TOP_DIR)/2_grid.odb,flow/xbf_top/pins.tcl,$(TOP_VIEWS)))
$(eval $(call layout_stage,xbf_top,4_place,$(TOP_DIR)/3_pins.odb,flow/xbf_top/place.tcl,flow/common/scan.tcl $(TOP_VIEWS)))
$(eval $(call layout_stage,xbf_top,5_resize,$(TOP_DIR)/4_place.odb,flow/common/resize.tcl,$(TOP_VIEWS)))
$(eval $(call layout_stage,xbf_top,6_detail,$(TOP_DIR)/5_resize.odb,flow/common/detail.tcl,$(TOP_VIEWS)))
$(eval $(call stage_checks,xbf_top,6_detail,))

# utilization and a trial route of the placed top
$(TOP_DIR)/6_detail.report: $(TOP_DIR)/6_detail.odb flow/xbf_top/report.tcl
	DESIGN=xbf_top STAGE=6_detail STAGE_INPUT=$< RESULTS=$(TOP_DIR) \
	  $(PNR) flow/xbf_top/report.tcl > $@.log 2>&1 || (tail -30 $@.log; false)
	@grep -E '^placement:|GRT-0096|GRT-9011' $@.log
	@touch $@

# ----------------------------------------------------------------------------
# pictures
# ----------------------------------------------------------------------------
OPENROAD ?= openroad

$(TOP_DIR)/%.png: $(TOP_DIR)/%.def flow/xbf_top/picture.tcl
	DESIGN=xbf_top STAGE=$* RESULTS=$(TOP_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/xbf_top/picture.tcl > $(TOP_DIR)/$*.picture.log 2>&1

TOP_PICTURES = $(foreach stage,1_floorplan 2_grid 6_detail,$(TOP_DIR)/$(stage).png)

$(TOP_DIR)/6_detail.png: export PICTURE_CONGESTION = 1

.PHONY: top-synth top-floorplan top-grid top-pins top-place top-resize top-detail top-checks top-report top-pictures clean-top
top-synth:     $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-grid:      $(TOP_DIR)/2_grid.odb
top-pins:      $(TOP_DIR)/3_pins.odb
top-place:     $(TOP_DIR)/4_place.odb
top-resize:    $(TOP_DIR)/5_resize.odb
top-detail:    $(TOP_DIR)/6_detail.odb
top-checks:    $(TOP_DIR)/6_detail.checked
top-report:    $(TOP_DIR)/6_detail.report
top-pictures:  $(TOP_PICTURES)

clean-top:
	rm -rf $(TOP_DIR)
