SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include flow/stamp.mk

# PIPE_VIEWS=place takes the partition's views for the top from its placement, so that the
# top can be synthesized and placed without routing the partition (CI does so)
ifeq ($(PIPE_VIEWS),place)
PIPE_LEF := build/pipe/place_views/oam_pipe.lef
PIPE_LIB := build/pipe/place_views/oam_pipe_SS.lib
endif
include tools/tools.mk
-include tools/back.mk
-include tools/verify.mk
-include tools/top_back.mk
-include tb/bench.mk
# The RTL instantiates the kit's clock gate cell, so the project's own RTL runs take the
# model in sim/, as they take the SRAM models. The sign-off bench reads the cell's Liberty.
BENCH_SOURCES += sim/ICGx1_ASAP7_75t_R.sv
$(BENCH_DIR)/obj/$(BENCH_TOP): sim/ICGx1_ASAP7_75t_R.sv
include tools/simulator.mk
-include flow/pipe.mk
-include flow/pipe_back.mk
-include flow/top.mk
-include flow/top_back.mk
-include flow/top_views.mk
-include flow/pictures.mk
-include scripts/reports.mk
-include scripts/checks.mk
-include scripts/flat.mk
-include flow/top_budget.mk
-include scripts/verify.mk
-include scripts/power.mk
include tools/equiv.mk

.PHONY: all
all: handoff

# continuous integration
# Steps run side by side in waves; a later wave needs what an earlier one built. The top's
# early check reads the top placement that the floorplan checks make, so it runs after them.
CI_WAVE_1 := ci-lock ci-pipe-function ci-top-function ci-pipe-place
CI_WAVE_2 := ci-pipe-equiv ci-pipe-early ci-floorplan ci-bench-window
CI_WAVE_3 := ci-top-early
CI_STEPS := $(CI_WAVE_1) $(CI_WAVE_2) $(CI_WAVE_3)
CI_JOBS ?= 6
.PHONY: ci $(CI_STEPS) ci-force
ci:
	@mkdir -p build/ci && rm -f build/ci/*.result
	@date +'CI start %T'
	@$(MAKE) --no-print-directory -j $(CI_JOBS) -k $(foreach step,$(CI_WAVE_1),build/ci/$(step).result) SIGNOFF_CORES=4
	@$(MAKE) --no-print-directory -j $(CI_JOBS) -k $(foreach step,$(CI_WAVE_2),build/ci/$(step).result) SIGNOFF_CORES=4
	@$(MAKE) --no-print-directory -j $(CI_JOBS) -k $(foreach step,$(CI_WAVE_3),build/ci/$(step).result) SIGNOFF_CORES=8
	@date +'CI end %T'
	@passed=$$(grep -l '^PASS' build/ci/*.result | wc -l); failed=$$(grep -L '^PASS' build/ci/*.result | wc -l); \
		missing=$$(for step in $(CI_STEPS); do [ -f build/ci/$$step.result ] || echo $$step; done); \
		echo "$$passed passed, $$failed failed$${missing:+, no result: $$missing}"; test $$failed -eq 0 -a -z "$$missing"

build/ci/%.result: ci-force
	@if $(MAKE) --no-print-directory $* PIPE_VIEWS=place > build/ci/$*.log 2>&1; then \
		echo "PASS $*" | tee $@; \
	else \
		echo "FAIL $* (last lines of build/ci/$*.log)"; tail -n 25 build/ci/$*.log; echo "FAIL $*" > $@; \
	fi
ci-force:

# sign-off
SIGNOFF_FUNCTION ?= lock,design,bench,mutants
SIGNOFF_CORES ?= 8
.PHONY: ci-lock ci-pipe-function ci-top-function ci-pipe-early ci-top-early ci-bench-window
ci-lock:
	signoff lock

ci-pipe-function:
	signoff run signoff/oam_pipe.toml --only $(SIGNOFF_FUNCTION),coverage -j $(SIGNOFF_CORES) --out build/signoff/pipe_function

ci-top-function:
	signoff run signoff/oam_stamper.toml --only $(SIGNOFF_FUNCTION),coverage -j $(SIGNOFF_CORES) --out build/signoff/top_function

# the partition at parse windows other than the built one, against the model
ci-bench-window: bench-window

ci-pipe-early: build/pipe/place.def
	signoff run signoff/oam_pipe.toml --early build/pipe/place.def -j $(SIGNOFF_CORES)

ci-top-early: build/top/place.def $(addprefix build/pipe/place_views/oam_pipe_,SS.lib TT.lib FF.lib)
	signoff run signoff/oam_stamper.toml --early build/top/place.def -j $(SIGNOFF_CORES) -D pipe_views=build/pipe/place_views

# sign-off of every level from the sources: both levels to GDS, the command at the
# partition and then at the top, then the project's own scripts on the final databases
SIGNOFF_STEPS := check-floorplan check-slvt scan-shift reset-xcheck flat-timing ir-total \
	top-views-check pll-report drc-windows hold-report check-bad-inputs verify-bad-inputs flat-bad-input ir-bad-input \
	top-views-bad-input pll-report-bad-input drc-windows-bad-input
SIGNOFF_SETTINGS := SCAN_PIPE_NETLIST=$(PIPE)/final.v SCAN_TOP_NETLIST=$(TOP)/final.v \
	CHECK_TOP_DEF=$(TOP)/final.def CHECK_PIPE_DEF=$(PIPE)/final.def
.PHONY: signoff signoff-pipe signoff-top handoff
signoff: handoff
	@mkdir -p build/signoff/steps && rm -f build/signoff/steps/*.result
	@date +'sign-off start %T'
	@# Stamps of built views are taken when make reads its files, so a first build from a
	@# clean checkout can leave stages that a second reading redoes. That reading is made
	@# here, before the sign-off runs.
	@$(MAKE) --no-print-directory handoff > build/signoff/steps/handoff.log 2>&1 || { tail -n 25 build/signoff/steps/handoff.log; exit 1; }
	@for run in signoff-pipe signoff-top; do \
		$(MAKE) --no-print-directory $$run > build/signoff/steps/$$run.log 2>&1; status=$$?; \
		tail -n 1 build/signoff/steps/$$run.log; \
		if [ $$status -eq 0 ]; then echo "PASS $$run" > build/signoff/steps/$$run.result; \
		else echo "FAIL $$run" > build/signoff/steps/$$run.result; fi; \
	done
	@for step in $(SIGNOFF_STEPS); do \
		if $(MAKE) --no-print-directory $$step $(SIGNOFF_SETTINGS) > build/signoff/steps/$$step.log 2>&1; then \
			echo "PASS $$step" | tee build/signoff/steps/$$step.result; \
		else \
			echo "FAIL $$step (last lines of build/signoff/steps/$$step.log)"; tail -n 25 build/signoff/steps/$$step.log; \
			echo "FAIL $$step" > build/signoff/steps/$$step.result; \
		fi; \
	done
	@date +'sign-off end %T'
	@passed=$$(grep -l '^PASS' build/signoff/steps/*.result | wc -l); failed=$$(grep -l '^FAIL' build/signoff/steps/*.result | wc -l); \
		echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# SIGNOFF_RECORD=--record writes a level's figures to runs/signoff.csv instead of comparing
SIGNOFF_RECORD ?=
signoff-pipe: pipe-views $(PIPE)/final.gds
	signoff run signoff/oam_pipe.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

# after signoff-pipe, whose report the top's levels check reads
signoff-top: top-gds
	signoff run signoff/oam_stamper.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

# views for chip integration: GDS, LEF, Liberty by corner, netlist, SPEF and SDC of both levels
handoff: pipe-gds pipe-views pipe-handoff-extra top-gds top-views

# placement and floorplan steps of CI
.PHONY: ci-pipe-place ci-floorplan
ci-pipe-place: pipe-ci

ci-floorplan: top-place
	$(MAKE) --no-print-directory check-floorplan check-slvt check-bad-inputs CHECK_HALO_WIRING=0


# placement-time views of the partition, one corner a session
build/pipe/place_views/oam_pipe_%.lib: $(PIPE)/4_place.odb \
		$(call stamp,pipe-place-views,flow/oam_pipe/abstract.tcl $(PIPE_SDC_FUNC) $(PIPE_COMMON)) | $(PIPE_LOGS)
	mkdir -p $(dir $@)
	ABSTRACT_CORNER=$* PIPE_SDC=$(PIPE_SDC_FUNC) ABSTRACT_SDC=$(dir $@)abstract_$*.sdc STAGE_DB_IN=$< ABSTRACT_LIB=$@ \
	$(if $(filter SS,$*),ABSTRACT_LEF=$(dir $@)oam_pipe.lef) \
	$(call layout,flow/oam_pipe/abstract.tcl,$(PIPE_LOGS)/place_views_$*.log)
build/pipe/place_views/oam_pipe.lef: build/pipe/place_views/oam_pipe_SS.lib ;
