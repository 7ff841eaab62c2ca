# the bench in the four-state simulator, every run as in the two-state one
POPPY_BENCH_CMD = poppy sim --timescale 1ns/1ps --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	--cache $(BENCH_DIR)/poppy/cache --top $(BENCH_TOP)

.PHONY: bench-four-state
bench-four-state:
	@mkdir -p $(BENCH_DIR)/poppy
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		$(POPPY_BENCH_CMD) $(BENCH_SOURCES) +test=$$run $(BENCH_PERIOD) > $(BENCH_DIR)/poppy/$$run.log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_DIR)/poppy/$$run.log && \
		   ! grep -q '^BENCH FAIL' $(BENCH_DIR)/poppy/$$run.log; then \
			printf '%-16s pass\n' $$run; \
		else \
			printf '%-16s FAIL\n' $$run; failed=1; \
		fi; \
	done; \
	exit $$failed
