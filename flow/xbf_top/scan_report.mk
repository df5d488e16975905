# ============================================================================
# scan_report.mk : clock domains of the top's scan chains
# ============================================================================
SCAN_REPORT_CORNERS = fast slow

# The report is written beside the log and renamed only once the walk of
# every chain and the log's constraint check have passed.
$(TOP_DIR)/scan.%.rpt: $(TOP_DIR)/final.odb $(TOP_DIR)/final.%.spef $(PART_DIR)/xbf_part.%.lib \
  flow/xbf_top/scan_report.tcl flow/xbf_top/setup.tcl constraints/xbf_top.shift.sdc $(TOP_MACRO_LEFS) $(SRAM_LIBS)
	STAGE_INPUT=$< RESULTS=$(TOP_DIR) CORNER=$* REPORT=$@.tmp TOP_PART_VIEW_DIR=$(PART_DIR) \
	  $(PNR) flow/xbf_top/scan_report.tcl > $(TOP_DIR)/scan.$*.log 2>&1 || (tail -20 $(TOP_DIR)/scan.$*.log; false)
	@if grep -E '$(PNR_UNMATCHED)' $(TOP_DIR)/scan.$*.log; then rm -f $@.tmp; false; fi
	@mv $@.tmp $@
	@grep '^scan_report:' $@

.PHONY: top-scan-report
top-scan-report: $(SCAN_REPORT_CORNERS:%=$(TOP_DIR)/scan.%.rpt)
