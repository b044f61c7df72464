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

# HOLD, ENDPOINT BY ENDPOINT
# Every endpoint within 0.40 ns of hold at the fast corner, on the extraction and on the estimate,
# with the gap by endpoint class. Like estimate-gap, it reads the files as they stand.
HOLD_GAP_EXTRACTION := $(BUILD)/reports/hold_gap_extraction.txt
HOLD_GAP_ESTIMATE := $(BUILD)/reports/hold_gap_estimate.txt

.PHONY: hold-gap
hold-gap: $(BUILD)/7_grt.odb $(BUILD)/8_route.odb $(BUILD)/8_route_fast.spef $(BUILD)/8_route_slow.spef
	@mkdir -p $(BUILD)/reports $(LOGS)
	@rm -f $(HOLD_GAP_EXTRACTION) $(HOLD_GAP_ESTIMATE) $(BUILD)/reports/hold_gap.txt
	GAP_STEP=extraction GAP_FILE=$(HOLD_GAP_EXTRACTION) $(OPENROAD) -log $(LOGS)/hold_gap_extraction.log flow/hold_gap.tcl
	GAP_STEP=estimate GAP_FILE=$(HOLD_GAP_ESTIMATE) $(OPENROAD) -log $(LOGS)/hold_gap_estimate.log flow/hold_gap.tcl
	python3 flow/hold_gap.py $(HOLD_GAP_EXTRACTION) $(HOLD_GAP_ESTIMATE) $(BUILD)/reports/hold_gap.txt
	@cat $(BUILD)/reports/hold_gap.txt
