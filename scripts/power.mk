POWER_DIR ?= build/power
POWER_THREADS ?= 4

# line-rate window of the workload run
# The pipes take a beat in every one of the 1000 cycles from the core clock edge at
# 2017.370 ns to the edge at 2931.656 ns (record g1). The window starts and ends 50 ps
# after these edges, between an edge and the bench's drive 100 ps after it, so that it
# holds exactly the 1000 edges at which the pipes take those beats.
POWER_WINDOW_FROM_NS := 2017.42
POWER_WINDOW_TO_NS := 2931.706
POWER_WINDOW_CYCLES := 1000

# the workload as the sign-off power check runs it: registers from zero, seed 1, and the
# partition's clock period appended, which the bench does not read
POWER_RUN := +verilator+seed+1 +test=workload +period_ns=0.914286
# the starts of the sign-off command's netlist runs
POWER_STARTS := seed1 seed2 seed3 ones
POWER_START_seed1 := +verilator+rand+reset+2 +verilator+seed+1
POWER_START_seed2 := +verilator+rand+reset+2 +verilator+seed+2
POWER_START_seed3 := +verilator+rand+reset+2 +verilator+seed+3
POWER_START_ones := +verilator+rand+reset+1

POWER_SOURCES := $(sort $(wildcard rtl/*.sv)) sim/fakeram_256x128.sv sim/fakeram7_256x34.sv views/oam_pll_model.sv \
	tb/oam_ref_pkg.sv tb/oam_traffic_pkg.sv tb/oam_stamper_tb.sv
POWER_VERILATOR = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique --top-module $(BENCH_TOP) -j $(POWER_THREADS)

$(POWER_DIR)/window/obj/bench: $(POWER_SOURCES) tb/window_probe.sv scripts/power.mk
	@mkdir -p $(POWER_DIR)/window
	$(POWER_VERILATOR) --Mdir $(POWER_DIR)/window/obj -o bench $(POWER_SOURCES) tb/window_probe.sv \
		> $(POWER_DIR)/window/build.log 2>&1 || (tail -40 $(POWER_DIR)/window/build.log; false)

$(POWER_DIR)/load/obj/bench: $(POWER_SOURCES) tb/load_probe.sv tb/load_groups.sv scripts/power.mk
	@mkdir -p $(POWER_DIR)/load
	$(POWER_VERILATOR) --Mdir $(POWER_DIR)/load/obj -o bench $(POWER_SOURCES) tb/load_probe.sv tb/load_groups.sv \
		> $(POWER_DIR)/load/build.log 2>&1 || (tail -40 $(POWER_DIR)/load/build.log; false)

# window times on the RTL, at the power check's start and at each netlist start
.PHONY: power-window-times
power-window-times: $(POWER_DIR)/window/obj/bench
	$< $(POWER_RUN) > $(POWER_DIR)/window/power.log 2>&1
	@for start in $(POWER_STARTS); do \
		$< $(POWER_START_$$start) $(POWER_RUN) > $(POWER_DIR)/window/$$start.log 2>&1; \
	done
	@for run in power $(POWER_STARTS); do \
		grep -q '^BENCH PASS' $(POWER_DIR)/window/$$run.log || { echo "power window: $$run did not pass"; exit 1; }; \
		grep '^WINDOW beats' $(POWER_DIR)/window/$$run.log | grep -q '1000 of 1000 cycles$$' || \
			{ echo "power window: $$run has no full line-rate window"; exit 1; }; \
		printf '%-6s ' $$run; grep '^WINDOW beats' $(POWER_DIR)/window/$$run.log; \
	done
	@test $$(cat $(foreach run,power $(POWER_STARTS),$(POWER_DIR)/window/$(run).log) | grep '^WINDOW beats' | sort -u | wc -l) -eq 1 || \
		{ echo "power window: the starts give different windows"; exit 1; }

# The same probe in the sign-off power check's own model of a netlist: its build and run
# commands (the .cmd files beside its logs) with the probe added. POWER_ACTIVITY is the
# check's activity folder and POWER_CHECKOUT the checkout that it ran in.
.PHONY: power-window-netlist
power-window-netlist:
	@test -f $(POWER_ACTIVITY)/build.log.cmd || { echo "power window: no build command in '$(POWER_ACTIVITY)'"; exit 1; }
	mkdir -p $(POWER_DIR)/netlist
	eval "$$(sed 's#--Mdir [^ ]*#--Mdir $(abspath $(POWER_DIR))/netlist/obj#' $(POWER_ACTIVITY)/build.log.cmd) $(abspath tb/window_probe.sv)" \
		> $(POWER_DIR)/netlist/build.log 2>&1
	make -s -C $(POWER_DIR)/netlist/obj -f Vbench.mk -j $(POWER_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
		> $(POWER_DIR)/netlist/compile.log 2>&1
	cd $(POWER_CHECKOUT) && $(abspath $(POWER_DIR))/netlist/obj/bench $(POWER_RUN) > $(abspath $(POWER_DIR))/netlist/run.log 2>&1
	grep -q '^BENCH PASS' $(POWER_DIR)/netlist/run.log
	grep '^WINDOW' $(POWER_DIR)/netlist/run.log

# share of cycles in which each register group loads a new value, on the RTL, with the
# flops and power of each group where LOAD_SHARE_POWER names the instances.tsv files of
# power runs over the same window (partition and top)
LOAD_SHARE_POWER ?=
.PHONY: load-share
load-share: $(POWER_DIR)/load/obj/bench
	$< $(POWER_RUN) +load_from_ns=$(POWER_WINDOW_FROM_NS) +load_to_ns=$(POWER_WINDOW_TO_NS) \
		> $(POWER_DIR)/load/run.log 2>&1
	python3 scripts/load_share.py $(POWER_DIR)/load/run.log --window-cycles $(POWER_WINDOW_CYCLES) \
		$(foreach file,$(LOAD_SHARE_POWER),--instances $(file)) > $(POWER_DIR)/load_share.txt
	cat $(POWER_DIR)/load_share.txt

# sign-off power of release 1.1 at both ECO levels over the window
.PHONY: power-window
power-window:
	@test -n "$(POWER_RELEASE)" || { echo "power window: POWER_RELEASE names a release 1.1 checkout"; exit 1; }
	scripts/power_window.sh $(POWER_RELEASE) $(POWER_DIR)/signoff $(POWER_WINDOW_FROM_NS) $(POWER_WINDOW_TO_NS) $(POWER_THREADS)

# sign-off power over the whole workload run, without the window of the configurations,
# partition first; POWER_WHOLE_LEVELS=top reruns the top on the partition's last figure
POWER_WHOLE_LEVELS ?= both
.PHONY: power-whole
power-whole: $(if $(filter top,$(POWER_WHOLE_LEVELS)),,$(PIPE)/final.def) $(if $(filter pipe,$(POWER_WHOLE_LEVELS)),,$(TOP)/final.def)
	scripts/power_whole.sh $(POWER_DIR)/whole $(POWER_THREADS) $(POWER_WHOLE_LEVELS)

# power by group from a partition run and a top run of the power check
POWER_MACROS := --macro fakeram_256x128=SRAM:5.0 --macro fakeram7_256x34=SRAM:1.5
.PHONY: power-groups power-groups-bad-input
power-groups:
	@test -n "$(POWER_PIPE)" -a -n "$(POWER_TOP)" || { echo "power groups: POWER_PIPE and POWER_TOP name runs of the check"; exit 1; }
	python3 scripts/power_groups.py $(POWER_PIPE)/power --report $(POWER_PIPE)/report.json $(POWER_MACROS)
	python3 scripts/power_groups.py $(POWER_TOP)/power --report $(POWER_TOP)/report.json --macro oam_pll=PLL:4.0 \
		--block oam_pipe=$(or $(POWER_TOP_PIPE),$(POWER_PIPE))/report.json

# A row with fields missing, a cell that no group takes, and a missing folder must each
# stop the script.
power-groups-bad-input:
	mkdir -p $(POWER_DIR)
	if python3 scripts/power_groups.py tests/cases/power_unparsed --report tests/cases/power_unparsed/report.json \
		$(POWER_MACROS) > $(POWER_DIR)/bad_unparsed.log; then exit 1; fi
	grep '^power groups: FAIL .* line 5: 4 fields' $(POWER_DIR)/bad_unparsed.log
	if python3 scripts/power_groups.py tests/cases/power_unknown_cell --report tests/cases/power_unknown_cell/report.json \
		$(POWER_MACROS) > $(POWER_DIR)/bad_unknown.log; then exit 1; fi
	grep '^power groups: FAIL no group for spare_cell_1' $(POWER_DIR)/bad_unknown.log
	if python3 scripts/power_groups.py $(POWER_DIR)/no_such_run --report $(POWER_DIR)/no_such_run/report.json \
		$(POWER_MACROS) > $(POWER_DIR)/bad_missing.log; then exit 1; fi
	grep '^power groups: FAIL .*No such file' $(POWER_DIR)/bad_missing.log
	@echo "the power groups failed on each bad input"

# A run that reports two of the groups must stop the load shares.
.PHONY: load-share-bad-input
load-share-bad-input:
	mkdir -p $(POWER_DIR)
	if python3 scripts/load_share.py tests/cases/load_share_missing_groups.log --window-cycles $(POWER_WINDOW_CYCLES) \
		> $(POWER_DIR)/bad_load_share.log; then exit 1; fi
	grep '^load share: FAIL input.delay_line was not reported' $(POWER_DIR)/bad_load_share.log
	@echo "the load shares failed on their bad input"
