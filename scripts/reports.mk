REPORTS ?= build/reports

# PLL keep-out, supply and interface paths, from the top's sign-off run
# the report is headed with the commit it was built from unless a run name is given
PLL_REPORT_RUN ?= $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)
PLL_REPORT_SIGNOFF ?= build/signoff/oam_stamper
PLL_REPORT_DEF ?= build/top/final.def
PLL_REPORT_KIT = $(FLOW_HOME)/platforms/asap7/lef
PLL_REPORT_VIEWS = --power signoff/oam_stamper.power.toml --limits signoff/oam_stamper.limits.toml \
	--pll-lef views/oam_pll.lef --pll-lib views/oam_pll_ss.lib --tech-lef $(PLL_REPORT_KIT)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,--cell-lef $(PLL_REPORT_KIT)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	--cell-lef $(or $(PIPE_LEF),build/pipe/oam_pipe.lef)

.PHONY: pll-report pll-report-bad-input
pll-report:
	mkdir -p $(REPORTS)
	python3 scripts/pll_report.py --run $(PLL_REPORT_RUN) --signoff $(PLL_REPORT_SIGNOFF) --def $(PLL_REPORT_DEF) \
		$(PLL_REPORT_VIEWS) --out $(REPORTS)/pll.txt

# A run folder whose IR files are missing must stop the report on them alone, and leave
# no report behind. A buffer and an M3 wire inside the keep-out must both be found.
PLL_BAD_RUN := tests/cases/pll_run_no_ir
PLL_BAD_KEEPOUT := tests/cases/pll_run_keepout
pll-report-bad-input:
	mkdir -p $(REPORTS)
	echo stale > $(REPORTS)/pll_bad_input.txt
	if python3 scripts/pll_report.py --run bad --signoff $(PLL_BAD_RUN) --def $(PLL_BAD_RUN)/layout/final.def \
		$(PLL_REPORT_VIEWS) --out $(REPORTS)/pll_bad_input.txt 2> $(REPORTS)/pll_bad_input.log; then exit 1; fi
	cat $(REPORTS)/pll_bad_input.log
	test ! -f $(REPORTS)/pll_bad_input.txt
	test $$(grep -c '^error: ' $(REPORTS)/pll_bad_input.log) -eq 1
	grep -q '^error: IR log of VDDPLL: $(PLL_BAD_RUN)/ir/VDDPLL.log not found' $(REPORTS)/pll_bad_input.log
	python3 scripts/pll_report.py --run bad --signoff $(PLL_BAD_KEEPOUT) --def $(PLL_BAD_KEEPOUT)/layout/final.def \
		$(PLL_REPORT_VIEWS) --only keep-out > $(REPORTS)/pll_bad_keepout.txt
	cat $(REPORTS)/pll_bad_keepout.txt
	grep -q '^  nearest cell  *halo_buffer (BUFx2_ASAP7_75t_R), 2.716 um' $(REPORTS)/pll_bad_keepout.txt
	grep -q '^  cells in the halo  *1 ' $(REPORTS)/pll_bad_keepout.txt
	grep -q '^  wiring below M8  *1 of 2 routed signal nets cross the outline (first: over_pll on M3)' $(REPORTS)/pll_bad_keepout.txt
	grep -q '^targets: 0 of 1 met, missed: keep-out' $(REPORTS)/pll_bad_keepout.txt
	@echo "the PLL report failed on its bad inputs"

# cells that hold repair added at each level, by where their chains start and end
.PHONY: hold-report
hold-report:
	mkdir -p $(REPORTS)
	HOLD_DEF=$(PIPE)/final.def HOLD_EXTRA_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef" \
	$(call layout,scripts/hold_cells.tcl,$(REPORTS)/hold_pipe.log)
	HOLD_DEF=$(TOP)/final.def HOLD_EXTRA_LEFS="$(PIPE_LEF) $(PLL_LEF)" \
	$(call layout,scripts/hold_cells.tcl,$(REPORTS)/hold_top.log)
	grep -h -A20 '^hold cells' $(REPORTS)/hold_pipe.log $(REPORTS)/hold_top.log

# the top's sampled DRC windows by the partition or area they fall on, from its sign-off run
DRC_WINDOWS_RUN ?= build/signoff/oam_stamper
.PHONY: drc-windows drc-windows-bad-input
drc-windows:
	mkdir -p $(REPORTS)
	$(PYTHON_EXE) scripts/drc_windows.py --drc $(DRC_WINDOWS_RUN)/drc --def $(DRC_WINDOWS_RUN)/layout/final.def \
		--pipe-lef $(PIPE_LEF) --pll-lef $(PLL_LEF) | tee $(REPORTS)/drc_windows.txt

# a run folder without windows
drc-windows-bad-input:
	if $(PYTHON_EXE) scripts/drc_windows.py --drc tests/cases/ir_sum --def $(DRC_WINDOWS_RUN)/layout/final.def \
		--pipe-lef $(PIPE_LEF) --pll-lef $(PLL_LEF) 2> $(REPORTS)/drc_windows_bad.log; then exit 1; fi
	grep -q '^error: no window' $(REPORTS)/drc_windows_bad.log
	@echo "the DRC window count failed on its bad input"
