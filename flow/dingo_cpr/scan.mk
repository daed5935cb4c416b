# the tree stage sources the scan reorder, so its stamp reads that script too
$(STAMPS)/4_1_cts: private LAYOUT_SCRIPTS += flow/dingo_cpr/scan_reorder.tcl

# scan links of a stage by the clocking of their two ends, with the hold buffers on them
SCAN_LINK_STAGE ?= 5_1_grt

.PHONY: scan-links
scan-links: private NUM_CORES = 4
scan-links:
	@test -f $(BUILD)/$(SCAN_LINK_STAGE).odb || { echo "scan-links: no database $(BUILD)/$(SCAN_LINK_STAGE).odb" >&2; exit 1; }
	@mkdir -p $(LOGS) $(LAYOUT_REPORTS)
	@rm -f $(LAYOUT_REPORTS)/$(SCAN_LINK_STAGE).scan_links.rpt
	CORNERS=fast LAYOUT_INPUT=$(BUILD)/$(SCAN_LINK_STAGE).odb SCAN_LINK_REPORT=$(LAYOUT_REPORTS)/$(SCAN_LINK_STAGE).scan_links.rpt \
	  $(call layout,flow/dingo_cpr/scan_links.tcl,$(LOGS)/$(SCAN_LINK_STAGE).scan_links.log) > /dev/null \
	  || { tail -n 5 $(LOGS)/$(SCAN_LINK_STAGE).scan_links.log; exit 1; }
	cat $(LAYOUT_REPORTS)/$(SCAN_LINK_STAGE).scan_links.rpt
