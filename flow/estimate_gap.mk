# GLOBAL-ROUTE ESTIMATE AGAINST THE EXTRACTION
# The ten worst setup paths on the extraction of the detailed route are timed again on the
# global-route estimate through the same pins. It reads the three files as they stand and never
# runs a stage. ESTIMATE_RC= (empty) gives the estimate on the platform values alone.
ESTIMATE_RC ?= flow/layer_rc.tcl
GAP_PATHS := $(BUILD)/reports/estimate_gap_extraction.txt
GAP_ESTIMATE := $(BUILD)/reports/estimate_gap_estimate.txt

.PHONY: estimate-gap
estimate-gap: $(BUILD)/7_grt.odb $(BUILD)/8_route.odb $(BUILD)/8_route_slow.spef
	@mkdir -p $(BUILD)/reports $(LOGS)
	@rm -f $(GAP_PATHS) $(GAP_ESTIMATE) $(BUILD)/reports/estimate_gap.txt
	GAP_STEP=extraction GAP_PATHS=$(GAP_PATHS) $(OPENROAD) -log $(LOGS)/estimate_gap_extraction.log flow/estimate_gap.tcl
	GAP_STEP=estimate GAP_PATHS=$(GAP_PATHS) GAP_ESTIMATE=$(GAP_ESTIMATE) ESTIMATE_RC="$(ESTIMATE_RC)" $(OPENROAD) -log $(LOGS)/estimate_gap_estimate.log flow/estimate_gap.tcl
	python3 flow/estimate_gap.py $(GAP_PATHS) $(GAP_ESTIMATE) $(BUILD)/reports/estimate_gap.txt "$(ESTIMATE_RC)"
	@cat $(BUILD)/reports/estimate_gap.txt
