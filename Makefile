include flow/config.mk

export QT_QPA_PLATFORM := offscreen
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := yosys -q
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

# STAGE KEYS
# A stage is keyed by the content of its inputs and the values of its settings, and each key
# carries the key of the stage before, so that dates never decide what is rebuilt.
stage_key = $(firstword $(shell (cat $(1); echo '$(2)') | sha1sum))

SYNTH_KEY := $(call stage_key,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl,$(DESIGN) $(SLOW_LIBS) $(CLOCK_PERIOD_PS) $(DONT_USE) $(TIEHI_CELL) $(TIELO_CELL) $(MIN_BUFFER_CELL))
SCAN_KEY := $(call stage_key,flow/load.tcl flow/scan.tcl,$(SYNTH_KEY) $(TECH_LEF) $(CELL_LEFS) $(THREADS))
FLOORPLAN_KEY := $(call stage_key,flow/load.tcl flow/floorplan.tcl flow/check.tcl,$(SCAN_KEY))
PDN_KEY := $(call stage_key,flow/load.tcl flow/pdn.tcl,$(FLOORPLAN_KEY))
PLACE_KEY := $(call stage_key,flow/load.tcl flow/ports.tcl flow/place.tcl $(FUNC_SDC),$(PDN_KEY) $(SET_RC_TCL) $(PLACE_DENSITY) $(TIMING_DRIVEN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))
STITCH_KEY := $(call stage_key,flow/load.tcl flow/stitch.tcl,$(PLACE_KEY) $(TIEHI_CELL) $(MIN_BUFFER_CELL))
CTS_KEY := $(call stage_key,flow/load.tcl flow/repair.tcl flow/cts.tcl flow/trunk_plan.tcl $(FUNC_SDC),$(STITCH_KEY) $(CTS_INPUT) $(FAST_LIBS) $(HOLD_MARGIN) $(SETUP_MARGIN) $(GRT_SETUP_MARGIN))
GRT_KEY := $(call stage_key,flow/load.tcl flow/repair.tcl flow/grt.tcl flow/layer_rc.tcl $(FUNC_SDC),$(CTS_KEY) $(LAYER_ADJUSTMENTS) $(GRT_SETUP_MARGIN) $(GRT_STASH_MARGIN) $(HOLD_MARGIN) $(GRT_HOLD_MARGIN) $(GRT_SCAN_HOLD_MARGIN))
ROUTE_KEY := $(call stage_key,flow/load.tcl flow/repair.tcl flow/route.tcl,$(GRT_KEY) $(FILL_CELLS))
REPAIR_KEY := $(call stage_key,flow/load.tcl flow/repair.tcl flow/ports.tcl flow/trunk_plan.tcl flow/extract.tcl flow/route_repair.tcl flow/route_antennas.tcl $(FUNC_SDC) $(SHIFT_SDC),$(ROUTE_KEY) $(RCX_RULES) $(SETUP_MARGIN) $(HOLD_MARGIN) $(FILL_CELLS))
ECO_KEY := $(call stage_key,flow/load.tcl flow/repair.tcl flow/extract.tcl flow/route_eco.tcl flow/route_antennas.tcl $(FUNC_SDC),$(REPAIR_KEY) $(RCX_RULES) $(FILL_CELLS))
FINAL_KEY := $(call stage_key,flow/load.tcl flow/final.tcl,$(ECO_KEY))
GDS_KEY := $(call stage_key,$(KLAYOUT_TECH),$(FINAL_KEY) $(CELL_GDS) $(SRAM_GDS) $(CELL_LEFS))
VIEWS_KEY := $(call stage_key,flow/load.tcl flow/views.tcl flow/sta.tcl $(FUNC_SDC) $(SHIFT_SDC),$(FINAL_KEY) $(RCX_RULES) $(FAST_LIBS))

# Runs a stage with its time and log, and leaves the stamp of its key.
define run_stage
	@mkdir -p $(LOGS) $(BUILD)/reports $(STAMPS)
	@rm -f $(STAMPS)/$(1).*
	/usr/bin/time -f '$(1) %e s' -o $(LOGS)/$(1).time sh -c '$(2)'
	@cat $(LOGS)/$(1).time
	@touch $(STAMPS)/$(1).$(3)
endef

.PHONY: synth scan floorplan pdn place stitch cts grt route repair eco final gds views gate-enables clock-checks clock-checks-bad power-sources signoff scan-sim-final constraints check check-damaged flow-ci clean ci model scan-sim xcheck

# STAGES
synth: $(STAMPS)/synth.$(SYNTH_KEY)
$(STAMPS)/synth.$(SYNTH_KEY):
	$(call run_stage,synth,$(YOSYS) -l $(LOGS)/1_synth.log -c flow/synth.tcl,$(SYNTH_KEY))

scan: $(STAMPS)/scan.$(SCAN_KEY)
$(STAMPS)/scan.$(SCAN_KEY): $(STAMPS)/synth.$(SYNTH_KEY)
	$(call run_stage,scan,$(OPENROAD) -log $(LOGS)/2_scan.log flow/scan.tcl,$(SCAN_KEY))

floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
$(STAMPS)/floorplan.$(FLOORPLAN_KEY): $(STAMPS)/scan.$(SCAN_KEY)
	$(call run_stage,floorplan,$(OPENROAD) -log $(LOGS)/3_floorplan.log flow/floorplan.tcl && CHECK_ODB=$(BUILD)/3_floorplan.odb $(OPENROAD) -log $(LOGS)/3_floorplan_check.log flow/check.tcl,$(FLOORPLAN_KEY))

pdn: $(STAMPS)/pdn.$(PDN_KEY)
$(STAMPS)/pdn.$(PDN_KEY): $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
	$(call run_stage,pdn,$(OPENROAD) -log $(LOGS)/4_pdn.log flow/pdn.tcl,$(PDN_KEY))

place: $(STAMPS)/place.$(PLACE_KEY)
$(STAMPS)/place.$(PLACE_KEY): $(STAMPS)/pdn.$(PDN_KEY)
	$(call run_stage,place,$(OPENROAD) -log $(LOGS)/5_place.log flow/place.tcl,$(PLACE_KEY))

stitch: $(STAMPS)/stitch.$(STITCH_KEY)
$(STAMPS)/stitch.$(STITCH_KEY): $(STAMPS)/place.$(PLACE_KEY)
	$(call run_stage,stitch,$(OPENROAD) -log $(LOGS)/5_1_stitch.log flow/stitch.tcl,$(STITCH_KEY))

cts: $(STAMPS)/cts.$(CTS_KEY)
$(STAMPS)/cts.$(CTS_KEY): $(STAMPS)/stitch.$(STITCH_KEY)
	$(call run_stage,cts,$(OPENROAD) -log $(LOGS)/6_cts.log flow/cts.tcl,$(CTS_KEY))

grt: $(STAMPS)/grt.$(GRT_KEY)
$(STAMPS)/grt.$(GRT_KEY): $(STAMPS)/cts.$(CTS_KEY)
	$(call run_stage,grt,$(OPENROAD) -log $(LOGS)/7_grt.log flow/grt.tcl,$(GRT_KEY))

route: $(STAMPS)/route.$(ROUTE_KEY)
$(STAMPS)/route.$(ROUTE_KEY): $(STAMPS)/grt.$(GRT_KEY)
	$(call run_stage,route,$(OPENROAD) -log $(LOGS)/8_route.log flow/route.tcl,$(ROUTE_KEY))

# Timing is repaired three times more on the extracted wires of the routed design, each round in one
# session with the functional constraints (clock pads against the trunk plan, port buffers, the
# reset synchronizers' delay cells, slope, setup and hold, and hold with scan_en free), which
# routes the changed nets again; then the antenna repair, in a session of its own, which also
# fails on any signal net left without a wire. Each round starts from the last one's extraction.
# Run 11 (two rounds) ended at -0.244 ns in the flow's own extraction and -0.076 ns at sign-off; a
# third round on its database gave -0.099 ns and +0.085 ns at sign-off's slack check.
repair_round = EXTRACT_ODB=$(BUILD)/$(2).odb EXTRACT_PREFIX=$(BUILD)/$(2) $(OPENROAD) -log $(LOGS)/8_$(1)_extract.log flow/extract.tcl && REPAIR_ROUND=$(1) REPAIR_IN=$(2).odb REPAIR_SPEF=$(2) REPAIR_OUT=8_$(1)_eco.odb $(OPENROAD) -log $(LOGS)/8_$(1)_repair.log flow/route_repair.tcl && ANTENNA_IN=8_$(1)_eco.odb ANTENNA_TAG=$(1) ANTENNA_OUT=$(3).odb $(OPENROAD) -log $(LOGS)/8_$(1)_antennas.log flow/route_antennas.tcl
repair: $(STAMPS)/repair.$(REPAIR_KEY)
$(STAMPS)/repair.$(REPAIR_KEY): $(STAMPS)/route.$(ROUTE_KEY)
	$(call run_stage,repair,$(call repair_round,1,8_route,8_1_round) && $(call repair_round,2,8_1_round,8_2_round) && $(call repair_round,3,8_2_round,8_1_repair),$(REPAIR_KEY))

# The routed ECO: buffers behind register outputs that the repair rounds left slow or over their
# load limit, on the extraction of the repaired database (flow/route_eco.tcl).
eco: $(STAMPS)/eco.$(ECO_KEY)
$(STAMPS)/eco.$(ECO_KEY): $(STAMPS)/repair.$(REPAIR_KEY)
	$(call run_stage,eco,EXTRACT_ODB=$(BUILD)/8_1_repair.odb EXTRACT_PREFIX=$(BUILD)/8_1_repair $(OPENROAD) -log $(LOGS)/8_eco_extract.log flow/extract.tcl && ECO_IN=8_1_repair.odb ECO_SPEF=8_1_repair ECO_OUT=8_eco_edit.odb $(OPENROAD) -log $(LOGS)/8_eco.log flow/route_eco.tcl && ANTENNA_IN=8_eco_edit.odb ANTENNA_TAG=eco ANTENNA_OUT=8_eco.odb $(OPENROAD) -log $(LOGS)/8_eco_antennas.log flow/route_antennas.tcl,$(ECO_KEY))

final: $(STAMPS)/final.$(FINAL_KEY)
$(STAMPS)/final.$(FINAL_KEY): $(STAMPS)/eco.$(ECO_KEY)
	$(call run_stage,final,$(OPENROAD) -log $(LOGS)/9_final.log flow/final.tcl,$(FINAL_KEY))

# The .lyt names its LEF files relative to the folder of the DEF that it streams.
gds: $(STAMPS)/gds.$(GDS_KEY)
$(STAMPS)/gds.$(GDS_KEY): $(STAMPS)/final.$(FINAL_KEY)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(BUILD)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) --reference-dir $(BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map
	$(call run_stage,gds,GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/final.def -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file= -rd out_file=$(BUILD)/final.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/10_gds.log 2>&1,$(GDS_KEY))

# Each corner's views, and each mode's timing at that corner, come from a session that has only
# that corner loaded.
views: $(STAMPS)/views.$(VIEWS_KEY)
$(STAMPS)/views.$(VIEWS_KEY): $(STAMPS)/final.$(FINAL_KEY)
	$(call run_stage,views,for corner in slow fast; do CORNER=$$corner $(OPENROAD) -log $(LOGS)/11_views_$$corner.log flow/views.tcl || exit 1; for mode in func shift; do MODE=$$mode SDC=constraints/$$mode.sdc CORNER=$$corner $(OPENROAD) -log $(LOGS)/11_sta_$${mode}_$$corner.log flow/sta.tcl || exit 1; done; done,$(VIEWS_KEY))

# IR-DROP FEEDS
power-sources: pdn
	$(OPENROAD) -log $(LOGS)/power_sources.log flow/power_sources.tcl

# CLOCK CHECKS
# Each reads the routed database at the slow corner with its extracted parasitics.
CLOCK_CHECKS := flow/clock_insertion.tcl flow/clock_skew.tcl flow/clock_gate_share.tcl flow/clock_trunk.tcl

clock-checks: views
	@mkdir -p $(BUILD)/reports
	@status=0; \
	for check in $(CLOCK_CHECKS); do \
	  name=$$(basename $$check .tcl); \
	  CLOCK_ODB=$(BUILD)/final.odb CLOCK_SPEF=$(BUILD)/views/$(DESIGN)_slow.spef TRUNK_PLAN=flow/trunk_plan.tcl \
	    $(OPENROAD) -log $(LOGS)/$$name.log $$check > $(LOGS)/$$name.out 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO)' $(LOGS)/$$name.out > $(BUILD)/reports/$$name.txt \
	    || echo "FAIL $$name: could not run, see $(LOGS)/$$name.out" > $(BUILD)/reports/$$name.txt; \
	  echo "$$check"; cat $(BUILD)/reports/$$name.txt; \
	done; \
	exit $$status

# Every check must report a miss on a damaged copy of the routed design: one parser flop behind
# twelve delay cells, the offer gate behind four, and every flop of the stats gate moved onto
# the stats region's ungated tap. The trunk check must also miss on a plan with one wrong target.
expect_miss = \
	if $(2) $(OPENROAD) -log $(LOGS)/$(1).log $(3) > $(LOGS)/$(1).out 2>&1; then \
	  echo "$(3) passed on $(4)"; exit 1; \
	elif grep -q '^FAIL' $(LOGS)/$(1).out; then \
	  grep '^FAIL' $(LOGS)/$(1).out; echo "$(3) missed on $(4), as it must"; \
	else \
	  echo "$(3) could not run on $(4), see $(LOGS)/$(1).out"; exit 1; \
	fi

clock-checks-bad: views
	@mkdir -p $(BUILD)/damaged
	$(OPENROAD) -log $(LOGS)/clock_damage.log flow/clock_damage.tcl
	@for check in $(CLOCK_CHECKS); do \
	  name=damaged_$$(basename $$check .tcl); \
	  $(call expect_miss,$$name,CLOCK_ODB=$(BUILD)/damaged/final.odb CLOCK_SPEF=$(BUILD)/views/$(DESIGN)_slow.spef TRUNK_PLAN=flow/trunk_plan.tcl,$$check,the damaged copy); \
	done
	@$(call expect_miss,wrong_plan_clock_trunk,CLOCK_ODB=$(BUILD)/final.odb CLOCK_SPEF=$(BUILD)/views/$(DESIGN)_slow.spef TRUNK_PLAN=tests/cases/trunk_plan_wrong.tcl,flow/clock_trunk.tcl,the wrong plan)

# SIGN-OFF
# From a clean checkout this builds the final database, GDS and views, runs the sign-off
# configuration, then the project's own checks (clock scripts and their damaged inputs, the scan
# flush on the final netlist and on a broken chain, the four-state simulation of the synthesized
# netlist, the gate enables and the hand-off with its bad inputs), and fails if any of them fails.
# SIGNOFF_ARGS passes --record or --release to the sign-off command.
signoff: gds views
	@mkdir -p build/signoff
	@status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) > build/signoff/$(DESIGN).out 2>&1 || status=1; \
	cat build/signoff/$(DESIGN).out; \
	$(MAKE) -k clock-checks clock-checks-bad scan-sim-final xcheck gate-enables handoff handoff-bad || status=1; \
	exit $$status

# Each gate's enable setup slack against the gate's own clock arrival, on the sign-off run's
# extraction at the slow corner.
SIGNOFF_SPEF := build/signoff/$(DESIGN)/parasitics/slow_1p08V_125C.spef
gate-enables:
	@mkdir -p $(BUILD)/reports
	CLOCK_ODB=$(BUILD)/final.odb CLOCK_SPEF=$(SIGNOFF_SPEF) $(OPENROAD) -log $(LOGS)/gate_enables.log flow/gate_enables.tcl > $(LOGS)/gate_enables.out 2>&1 \
	  || { tail -5 $(LOGS)/gate_enables.out; exit 1; }
	grep '^INFO' $(LOGS)/gate_enables.out | tee $(BUILD)/reports/gate_enables.txt

# The scan flush on the final netlist, and on a copy with one chain broken, which must fail.
scan-sim-final: final
	tests/scan/scan_shift.sh --netlist $(BUILD)/final.v
	tests/scan/scan_shift.sh --netlist $(BUILD)/final.v --break

# CHECKS
constraints: place
	MODE=func SDC=$(FUNC_SDC) $(OPENROAD) -log $(LOGS)/constraints_func.log flow/constraints.tcl
	MODE=shift SDC=$(SHIFT_SDC) $(OPENROAD) -log $(LOGS)/constraints_shift.log flow/constraints.tcl

check: stitch
	CHECK_ODB=$(BUILD)/5_1_stitch.odb $(OPENROAD) -log $(LOGS)/check.log flow/check.tcl

# The check must fail on a copy of the placed design with one macro turned to a wrong orientation,
# one way moved into its channel, one high half moved off its gap and the die narrowed, and each of
# those four checks must report its miss.
DAMAGED_CHECKS := macro_orientation channels strip_gaps outline
check-damaged: place
	@mkdir -p $(BUILD)/damaged
	$(OPENROAD) -log $(LOGS)/damage.log flow/damage.tcl
	@if CHECK_ODB=$(BUILD)/damaged/5_place.odb $(OPENROAD) -log $(LOGS)/check_damaged.log flow/check.tcl > $(LOGS)/check_damaged.out 2>&1; then \
	  echo "check passed on the damaged copy"; exit 1; \
	fi; \
	for name in $(DAMAGED_CHECKS); do \
	  grep "^FAIL $$name:" $(LOGS)/check_damaged.out || { echo "check did not report $$name on the damaged copy"; exit 1; }; \
	done; \
	echo "check failed on the damaged copy, as it must"

flow-ci: place constraints check check-damaged

clean:
	rm -rf $(BUILD)

# CONTINUOUS INTEGRATION
# The test command. The sign-off command judges the lock, the design, the bench and its mutants,
# the flow runs through placement and scan stitching with its own checks, and the sign-off command
# then holds the placed database's constraints to the specification.
ci: flow-ci
	python3 tests/test_model.py
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/5_1_stitch.odb --out build/signoff/ci_early

# OWN SIMULATIONS AND MODELS
# The Murphi models need the Debian package rumur and run outside CI.
model:
	model/run_models.sh

scan-sim: stitch
	tests/scan/scan_shift.sh
	tests/scan/scan_shift.sh --break

xcheck: synth
	tests/xcheck/xcheck.sh
	tests/xcheck/xcheck.sh --break

include flow/fit.mk
include flow/handoff.mk
include flow/estimate_gap.mk
