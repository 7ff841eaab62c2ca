FLAT_DIR ?= build/flat
FLAT_LOGS := $(FLAT_DIR)/logs

# routed databases and netlists of both levels
FLAT_TOP_DB ?= $(TOP)/final.odb
FLAT_PIPE_DB ?= $(PIPE)/final.odb
FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_PIPE_NETLIST ?= $(PIPE)/final.v

# limits of the specification
FLAT_SKEW_LIMIT_PS := 100
FLAT_PHASE_LIMIT_PS := 30

# clock offset between the levels that the partition's port budgets allow for
FLAT_OFFSET_BUDGET_PS ?= 30

# The budget may come from the command line, so it is kept in a file that is written
# only when it changes, and the sessions depend on that file.
FLAT_SETTINGS := $(FLAT_DIR)/settings.txt
$(shell mkdir -p $(FLAT_DIR) && echo 'offset budget $(FLAT_OFFSET_BUDGET_PS) ps' | cmp -s - $(FLAT_SETTINGS) || \
	echo 'offset budget $(FLAT_OFFSET_BUDGET_PS) ps' > $(FLAT_SETTINGS))

FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF

.PHONY: flat-timing flat-bad-input flat-clean

$(FLAT_LOGS):
	mkdir -p $@

# parasitics, one SPEF per level and corner
define flat_spef
$(FLAT_DIR)/$(1)_$(2).spef: $(3) $(call stamp,flat-extract,scripts/flat_extract.tcl flow/common/views.tcl) | $(FLAT_LOGS)
	FLAT_DB=$$< FLAT_CORNER=$(2) FLAT_SPEF=$$@ \
	$$(call layout,scripts/flat_extract.tcl,$(FLAT_LOGS)/extract_$(1)_$(2).log)
endef
$(foreach corner,SS FF,$(eval $(call flat_spef,top,$(corner),$(FLAT_TOP_DB))))
$(foreach corner,SS FF,$(eval $(call flat_spef,pipe,$(corner),$(FLAT_PIPE_DB))))

# $(call flat_session,MODE,CORNER,SDC,CHECKS,LOG,TOP_SPEF,PIPE_SPEF,PIPE_SDC,PIPE_NETLIST,TOP_NETLIST)
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_CHECKS=$(4) FLAT_REPORT=$(basename $(4)).rpt \
	FLAT_MARGINS=$(basename $(4)).margins \
	FLAT_TOP_NETLIST=$(or $(10),$(FLAT_TOP_NETLIST)) FLAT_PIPE_NETLIST=$(or $(9),$(FLAT_PIPE_NETLIST)) \
	FLAT_TOP_SPEF=$(or $(6),$(FLAT_DIR)/top_$(2).spef) FLAT_PIPE_SPEF=$(or $(7),$(FLAT_DIR)/pipe_$(2).spef) \
	FLAT_PIPE_SDC=$(or $(8),constraints/oam_pipe.$(1).sdc) FLAT_OFFSET_BUDGET_PS=$(FLAT_OFFSET_BUDGET_PS) \
	FLAT_PLL_LIB=$(PLL_LIB_$(2)) FLAT_SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) FLAT_PHASE_LIMIT_PS=$(FLAT_PHASE_LIMIT_PS) \
	$(call layout,scripts/flat_timing.tcl,$(5))

# timing of both levels, one mode and corner a session
# A session that runs to its end writes its check lines, passed or failed; any error
# leaves no file.
define flat_timing_session
$(FLAT_DIR)/$(1)_$(2).checks: $(FLAT_DIR)/top_$(2).spef $(FLAT_DIR)/pipe_$(2).spef $(FLAT_TOP_NETLIST) $(FLAT_PIPE_NETLIST) \
		$(PLL_LIB_$(2)) $(FLAT_SETTINGS) $(call stamp,flat-timing-$(1),constraints/oam_stamper.$(1).sdc \
		constraints/oam_pipe.$(1).sdc scripts/flat_timing.tcl scripts/flat.mk flow/common/views.tcl flow/common/registers.tcl) | $(FLAT_LOGS)
	rm -f $$@
	$$(call flat_session,$(1),$(2),constraints/oam_stamper.$(1).sdc,$$@,$(FLAT_LOGS)/timing_$(1)_$(2).log)
endef
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call flat_timing_session,$(mode),$(corner)))))

# Every session runs, then every check line is shown. A session without its file, a
# file short of a check line, or a failed line fails the target.
flat-timing:
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FLAT_DIR)/$$session.checks || failed=1; \
	done; \
	for session in $(FLAT_SESSIONS); do \
		checks=$(FLAT_DIR)/$$session.checks; \
		expected=$$(case $$session in func_*) echo 19;; *) echo 18;; esac); \
		if [ ! -f $$checks ]; then \
			echo "check session/$${session/_//}: FAIL no result, see $(FLAT_LOGS)/timing_$$session.log"; failed=1; \
		elif [ $$(grep -c '^check .*: PASS' $$checks) -ne $$expected ]; then \
			cat $$checks; failed=1; \
		else \
			cat $$checks; \
		fi; \
	done; \
	test $$failed -eq 0

# The timing session must fail on each bad case: a partition clocked late breaks the
# skew limit, extra setup uncertainty breaks setup, a partition SPEF of a single net
# leaves the partitions unannotated, and a missing partition SPEF stops the session.
# A partition clocked early breaks the offset budget, fast data cells in u_pipe_e1 break
# hold in that place alone, a partition minimum input delay above the delivered one
# breaks the port minimum check in every place, and a partition SDC command that the
# port delay reading does not follow stops the session. A clock gate held shut in front
# of one partition register takes that register out of the analysis in every place, in
# both modes.
FLAT_BAD_SKEW_SDC := tests/cases/flat_late_partition_clock.func.sdc
FLAT_BAD_SETUP_SDC := tests/cases/flat_setup_margin.func.sdc
FLAT_BAD_SPEF := tests/cases/flat_partition_one_net.spef
FLAT_BAD_OFFSET_SDC := tests/cases/flat_partition_clock_early.func.sdc
FLAT_BAD_PLACE_SDC := tests/cases/flat_fast_partition_data.func.sdc
FLAT_BAD_MINIMUM_SDC := tests/cases/flat_pipe_time_minimum.func.sdc
FLAT_BAD_READING_SDC := tests/cases/flat_pipe_unread_command.func.sdc
FLAT_BAD_GATE_NETLIST := $(FLAT_DIR)/pipe_gate_shut.v
$(FLAT_BAD_GATE_NETLIST): $(FLAT_PIPE_NETLIST) tests/cases/flat_gate_shut.awk | $(FLAT_LOGS)
	awk -f tests/cases/flat_gate_shut.awk $< > $@

flat-bad-input: $(FLAT_DIR)/top_SS.spef $(FLAT_DIR)/pipe_SS.spef $(FLAT_BAD_GATE_NETLIST) | $(FLAT_LOGS)
	rm -f $(FLAT_DIR)/bad_*.checks
	$(call flat_session,func,SS,$(FLAT_BAD_SKEW_SDC),$(FLAT_DIR)/bad_skew.checks,$(FLAT_LOGS)/bad_skew.log)
	cat $(FLAT_DIR)/bad_skew.checks
	grep -q '^check skew/func/SS: FAIL' $(FLAT_DIR)/bad_skew.checks
	$(call flat_session,func,SS,$(FLAT_BAD_SETUP_SDC),$(FLAT_DIR)/bad_setup.checks,$(FLAT_LOGS)/bad_setup.log)
	cat $(FLAT_DIR)/bad_setup.checks
	grep -q '^check setup/func/SS: FAIL' $(FLAT_DIR)/bad_setup.checks
	$(call flat_session,func,SS,constraints/oam_stamper.func.sdc,$(FLAT_DIR)/bad_parasitics.checks,$(FLAT_LOGS)/bad_parasitics.log,,$(FLAT_BAD_SPEF))
	cat $(FLAT_DIR)/bad_parasitics.checks
	grep -q '^check parasitics/func/SS: FAIL' $(FLAT_DIR)/bad_parasitics.checks
	if ( $(call flat_session,func,SS,constraints/oam_stamper.func.sdc,$(FLAT_DIR)/bad_missing.checks,$(FLAT_LOGS)/bad_missing.log,,$(FLAT_DIR)/missing.spef) ); then exit 1; fi
	test ! -f $(FLAT_DIR)/bad_missing.checks
	$(call flat_session,func,SS,$(FLAT_BAD_OFFSET_SDC),$(FLAT_DIR)/bad_offset.checks,$(FLAT_LOGS)/bad_offset.log)
	cat $(FLAT_DIR)/bad_offset.checks
	grep -q '^check offset_u_pipe_w1/func/SS: FAIL' $(FLAT_DIR)/bad_offset.checks
	$(call flat_session,func,SS,$(FLAT_BAD_PLACE_SDC),$(FLAT_DIR)/bad_place.checks,$(FLAT_LOGS)/bad_place.log)
	cat $(FLAT_DIR)/bad_place.checks
	grep -q '^check place_u_pipe_e1/func/SS: FAIL .*hold -' $(FLAT_DIR)/bad_place.checks
	grep -q '^check place_u_pipe_w2/func/SS: PASS' $(FLAT_DIR)/bad_place.checks
	$(call flat_session,func,SS,constraints/oam_stamper.func.sdc,$(FLAT_DIR)/bad_minimum.checks,$(FLAT_LOGS)/bad_minimum.log,,,$(FLAT_BAD_MINIMUM_SDC))
	cat $(FLAT_DIR)/bad_minimum.checks
	test $$(grep -c '^check port_min_u_pipe_\w*/func/SS: FAIL .*time: ' $(FLAT_DIR)/bad_minimum.checks) -eq 4
	if ( $(call flat_session,func,SS,constraints/oam_stamper.func.sdc,$(FLAT_DIR)/bad_reading.checks,$(FLAT_LOGS)/bad_reading.log,,,$(FLAT_BAD_READING_SDC)) ); then exit 1; fi
	test ! -f $(FLAT_DIR)/bad_reading.checks
	grep -q 'invalid command name "set_input_transition"' $(FLAT_LOGS)/bad_reading.log
	$(call flat_session,func,SS,constraints/oam_stamper.func.sdc,$(FLAT_DIR)/bad_gate.checks,$(FLAT_LOGS)/bad_gate.log,,,,$(FLAT_BAD_GATE_NETLIST))
	cat $(FLAT_DIR)/bad_gate.checks
	grep -q '^check registers/func/SS: FAIL 4 registers without a timed check' $(FLAT_DIR)/bad_gate.checks
	$(call flat_session,shift,SS,constraints/oam_stamper.shift.sdc,$(FLAT_DIR)/bad_gate_shift.checks,$(FLAT_LOGS)/bad_gate_shift.log,,,,$(FLAT_BAD_GATE_NETLIST))
	cat $(FLAT_DIR)/bad_gate_shift.checks
	grep -q '^check registers/shift/SS: FAIL 4 registers without a timed check' $(FLAT_DIR)/bad_gate_shift.checks
	@echo "flat timing failed on every bad case"

flat-clean:
	rm -rf $(FLAT_DIR)
