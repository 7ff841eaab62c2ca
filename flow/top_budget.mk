# partition input budgets at the routed top
# The top's repair sees each partition through its timing view, so flat timing of both
# levels on the routed top reads every partition input pin against its partition's minimum
# input delay, and a hold repair of its own gives each pin that falls short of that delay
# plus the margin the arrival it lacks. The functional mode's pass takes every pin timed in
# that mode, the shift pass the scan inputs that the functional mode holds.
TOP_BUDGET := $(TOP)/budget
# The margin covers the stage's own rerouting, which lowered the margins of the pins that it
# left by at most 0.51 ps in record i1.
TOP_BUDGET_MARGIN_PS := 1
TOP_BUDGET_MARGINS := $(foreach mode,func shift,$(foreach corner,SS FF,$(TOP_BUDGET)/$(mode)_$(corner).margins))
TOP_BUDGET_ENV := BUDGET_MARGINS="$(TOP_BUDGET_MARGINS)" BUDGET_MARGIN_PS=$(TOP_BUDGET_MARGIN_PS) $(TOP_BACK_ENV)

# $(call budget_session,MODE,CORNER)
budget_session = $(call flat_session,$(1),$(2),constraints/oam_stamper.$(1).sdc,$(TOP_BUDGET)/$(1)_$(2).checks,$(TOP_LOGS)/budget_timing_$(1)_$(2).log,$(TOP_BUDGET)/top_$(2).spef,,,,$(TOP_BUDGET)/7_route.v)

.PHONY: top-budget
top-budget: $(TOP)/7_budget.odb

$(TOP)/7_budget.odb: $(TOP)/7_route.odb $(FLAT_DIR)/pipe_SS.spef $(FLAT_DIR)/pipe_FF.spef $(FLAT_PIPE_NETLIST) $(TOP_BACK_VIEWS) \
		$(call stamp,top-budget,flow/oam_stamper/budgets.tcl flow/oam_stamper/netlist.tcl flow/top_budget.mk \
		scripts/flat_timing.tcl scripts/flat_extract.tcl scripts/flat.mk flow/common/registers.tcl \
		$(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) constraints/oam_pipe.func.sdc constraints/oam_pipe.shift.sdc \
		$(TOP_BACK_VIEWS) $(TOP_COMMON)) | $(TOP_LOGS) $(TOP_REPORTS)
	rm -rf $(TOP_BUDGET) && mkdir -p $(TOP_BUDGET)
	STAGE_DB_IN=$< STAGE_NETLIST=$(TOP_BUDGET)/7_route.v $(call layout,flow/oam_stamper/netlist.tcl,$(TOP_LOGS)/budget_netlist.log)
	for corner in SS FF; do \
		FLAT_DB=$< FLAT_CORNER=$$corner FLAT_SPEF=$(TOP_BUDGET)/top_$$corner.spef \
		$(call layout,scripts/flat_extract.tcl,$(TOP_LOGS)/budget_extract_$$corner.log); \
	done
	$(call budget_session,func,SS)
	$(call budget_session,func,FF)
	$(call budget_session,shift,SS)
	$(call budget_session,shift,FF)
	grep -h '^check port_min' $(TOP_BUDGET)/*.checks
	STAGE_DB_IN=$< STAGE_DB=$(TOP)/7_budget_func.odb REPAIR_SDC=$(TOP_SDC_FUNC) BUDGET_TAKEN=$(TOP_BUDGET)/func.pins \
	$(TOP_BUDGET_ENV) $(call layout,flow/oam_stamper/budgets.tcl,$(TOP_LOGS)/budget_func.log)
	STAGE_DB_IN=$(TOP)/7_budget_func.odb STAGE_DB=$@ REPAIR_SDC=$(TOP_SDC_SHIFT) BUDGET_SKIP=$(TOP_BUDGET)/func.pins \
	BUDGET_TAKEN=$(TOP_BUDGET)/shift.pins $(TOP_BUDGET_ENV) $(call layout,flow/oam_stamper/budgets.tcl,$(TOP_LOGS)/budget_shift.log)
	grep -h 'partition pin\|cells added' $(TOP_LOGS)/budget_func.log $(TOP_LOGS)/budget_shift.log
