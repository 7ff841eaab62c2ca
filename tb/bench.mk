BENCH_TOP := oam_stamper_tb
BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
BENCH_RUNS := workload formats histogram framing time core_reset reg_reset both_resets crossing_resets pll scan_clock counters
BENCH_SOURCES := $(sort $(wildcard rtl/*.sv)) sim/fakeram_256x128.sv sim/fakeram7_256x34.sv views/oam_pll_model.sv \
	tb/oam_ref_pkg.sv tb/oam_traffic_pkg.sv tb/oam_stamper_tb.sv tb/oam_pipe_checks.sv
VERILATOR ?= verilator

# the sign-off command appends the first clock's period to every run
BENCH_PERIOD := +period_ns=6.4

# Every register and memory starts from random contents, so that the power-on reset, with
# both reset ports held together for the minimum length, starts from a random state.
BENCH_SEED ?= 1
BENCH_START := +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED)

$(BENCH_DIR)/obj/$(BENCH_TOP): $(BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
		--top-module $(BENCH_TOP) -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
		$(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; false)

# each run on its own, as sign-off does; a run passes only when its last own line is BENCH PASS
# and the simulator's closing lines, which start with a dash, are left out of that test
.PHONY: bench
bench: $(BENCH_DIR)/obj/$(BENCH_TOP)
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
		start=$$(date +%s%N); \
		$(BENCH_DIR)/obj/$(BENCH_TOP) $(BENCH_START) +test=$$run $(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
		status=$$?; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		total=$$(( total + milliseconds )); \
		verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $(BENCH_DIR)/$$run.log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(BENCH_DIR)/$$run.log; then \
			printf '%-16s pass %6d ms\n' $$run $$milliseconds; \
		else \
			printf '%-16s FAIL %6d ms\n' $$run $$milliseconds; failed=1; \
		fi; \
		grep '^FIGURE' $(BENCH_DIR)/$$run.log | sed 's/^/    /'; \
	done; \
	printf 'all runs %d ms\n' $$total; \
	exit $$failed

# The partition at other parse windows, against the reference model at the same window. The
# sign-off bench runs the top at its one window, so this target builds oam_pipe alone.
WINDOW_TOP := oam_window_tb
WINDOW_DIR ?= build/window
WINDOWS ?= 160 190
WINDOW_SOURCES := rtl/clock_gate.sv rtl/sram_256x128.sv rtl/sram_256x34.sv rtl/histogram.sv rtl/pipe_regs.sv \
	rtl/pipe_input.sv rtl/pipe_parser.sv rtl/record_builder.sv rtl/realigner.sv rtl/oam_pipe.sv \
	sim/fakeram_256x128.sv sim/fakeram7_256x34.sv sim/ICGx1_ASAP7_75t_R.sv \
	tb/oam_ref_pkg.sv tb/oam_traffic_pkg.sv tb/oam_window_tb.sv

$(WINDOW_DIR)/%/obj/$(WINDOW_TOP): $(WINDOW_SOURCES) tb/bench.mk
	@mkdir -p $(WINDOW_DIR)/$*
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
		--top-module $(WINDOW_TOP) -GWINDOW=$* -j $(BENCH_THREADS) --Mdir $(WINDOW_DIR)/$*/obj -o $(WINDOW_TOP) \
		$(WINDOW_SOURCES) > $(WINDOW_DIR)/$*/build.log 2>&1 || (tail -40 $(WINDOW_DIR)/$*/build.log; false)

.PHONY: bench-window
bench-window: $(foreach window,$(WINDOWS),$(WINDOW_DIR)/$(window)/obj/$(WINDOW_TOP))
	@failed=0; \
	for window in $(WINDOWS); do \
		start=$$(date +%s%N); \
		$(WINDOW_DIR)/$$window/obj/$(WINDOW_TOP) $(BENCH_START) > $(WINDOW_DIR)/$$window/run.log 2>&1; \
		status=$$?; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		verdict=$$(grep -v -e '^- ' $(WINDOW_DIR)/$$window/run.log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(WINDOW_DIR)/$$window/run.log; then \
			printf 'window %-4s pass %6d ms\n' $$window $$milliseconds; \
		else \
			printf 'window %-4s FAIL %6d ms\n' $$window $$milliseconds; failed=1; \
			grep -m 6 -e '%Error' $(WINDOW_DIR)/$$window/run.log | sed 's/^/    /'; \
		fi; \
	done; \
	exit $$failed
