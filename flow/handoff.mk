# HAND-OFF
# The views and the GDS are copied, not linked, so that the folder can be passed on whole and a
# later views run cannot change it.
HANDOFF_FROM := $(BUILD)
HANDOFF := $(HANDOFF_FROM)/handoff
HANDOFF_VIEWS := $(DESIGN).lef $(DESIGN).v $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_slow.spef $(DESIGN)_fast.spef
HANDOFF_KEY := $(call stage_key,flow/handoff.mk flow/load.tcl flow/clock_load.tcl flow/trunk_plan.tcl flow/trunk_table.tcl flow/handoff_ports.tcl flow/handoff_pins.tcl $(FUNC_SDC) $(SHIFT_SDC),$(VIEWS_KEY) $(GDS_KEY))

handoff_copy = rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/sdc $(HANDOFF)/reports \
  && cp $(HANDOFF_FROM)/final.gds $(HANDOFF)/$(DESIGN).gds \
  && cp $(addprefix $(HANDOFF_FROM)/views/,$(HANDOFF_VIEWS)) $(HANDOFF)/ \
  && cp $(FUNC_SDC) $(SHIFT_SDC) $(HANDOFF_FROM)/views/$(DESIGN)_func.sdc $(HANDOFF_FROM)/views/$(DESIGN)_shift.sdc $(HANDOFF)/sdc/ \
  && cp $(BUILD)/reports/5_1_stitch.txt $(HANDOFF)/reports/scan_chains.txt

# The trunk table and the port report read the routed database with the extraction of the
# views; each corner of the port report has a session of its own.
handoff_reports = CLOCK_ODB=$(HANDOFF_FROM)/final.odb CLOCK_SPEF=$(HANDOFF_FROM)/views/$(DESIGN)_slow.spef \
  TRUNK_PLAN=flow/trunk_plan.tcl TRUNK_TABLE=$(HANDOFF)/trunk_table.rst \
  $(OPENROAD) -log $(LOGS)/12_trunk_table.log flow/trunk_table.tcl \
  && for corner in slow fast; do \
    CORNER=$$corner HANDOFF_LIBRARY=$(HANDOFF_FROM)/views/$(DESIGN)_$$corner.lib HANDOFF_PORTS=$(HANDOFF)/reports/ports \
    $(OPENROAD) -log $(LOGS)/12_ports_$$corner.log flow/handoff_ports.tcl || exit 1; done \
  && HANDOFF_LEF=$(HANDOFF)/$(DESIGN).lef HANDOFF_PINS=$(HANDOFF)/reports/pins.txt \
    $(OPENROAD) -log $(LOGS)/12_pins.log flow/handoff_pins.tcl

.PHONY: handoff handoff-bad

handoff: $(STAMPS)/handoff.$(HANDOFF_KEY)
$(STAMPS)/handoff.$(HANDOFF_KEY): $(STAMPS)/views.$(VIEWS_KEY) $(STAMPS)/gds.$(GDS_KEY)
	$(call run_stage,handoff,$(handoff_copy) && $(handoff_reports),$(HANDOFF_KEY))

# Each hand-off script must fail, with its own message, on a bad input: a plan that names a
# gate the database lacks, a LEF with the clock pin moved off the die edge, and a Liberty
# model without setup arcs.
expect_fail = \
	if $(2) $(OPENROAD) -log $(LOGS)/$(1).log $(3) > $(LOGS)/$(1).out 2>&1; then \
	  echo "$(3) passed on $(4)"; exit 1; \
	elif grep -q '^FAIL.*$(5)' $(LOGS)/$(1).out; then \
	  grep '^FAIL' $(LOGS)/$(1).out; echo "$(3) failed on $(4), as it must"; \
	else \
	  echo "$(3) could not run on $(4), see $(LOGS)/$(1).out"; exit 1; \
	fi

HANDOFF_BAD := $(HANDOFF_FROM)/damaged/handoff

handoff-bad: $(STAMPS)/views.$(VIEWS_KEY)
	@mkdir -p $(HANDOFF_BAD) $(LOGS)
	sed 's/^  u_gate_stats /  u_gate_report /' flow/trunk_plan.tcl > $(HANDOFF_BAD)/trunk_plan.tcl
	sed '/PIN clk_core/,/END clk_core/s/RECT  0 /RECT  5 /' $(HANDOFF_FROM)/views/$(DESIGN).lef > $(HANDOFF_BAD)/$(DESIGN).lef
	sed 's/timing_type : setup_rising;/timing_type : setup_falling;/' $(HANDOFF_FROM)/views/$(DESIGN)_slow.lib > $(HANDOFF_BAD)/$(DESIGN)_slow.lib
	@$(call expect_fail,bad_trunk_table,CLOCK_ODB=$(HANDOFF_FROM)/final.odb CLOCK_SPEF=$(HANDOFF_FROM)/views/$(DESIGN)_slow.spef TRUNK_PLAN=$(HANDOFF_BAD)/trunk_plan.tcl TRUNK_TABLE=$(HANDOFF_BAD)/trunk_table.rst,flow/trunk_table.tcl,a plan with a missing gate,u_gate_report.* is not in the database)
	@$(call expect_fail,bad_pins,HANDOFF_LEF=$(HANDOFF_BAD)/$(DESIGN).lef HANDOFF_PINS=$(HANDOFF_BAD)/pins.txt,flow/handoff_pins.tcl,a LEF with clk_core off the edge,clk_core .* is not on the die edge)
	@$(call expect_fail,bad_ports,CORNER=slow HANDOFF_LIBRARY=$(HANDOFF_BAD)/$(DESIGN)_slow.lib HANDOFF_PORTS=$(HANDOFF_BAD)/ports,flow/handoff_ports.tcl,a model without setup arcs,no setup arc on the tap inputs)
