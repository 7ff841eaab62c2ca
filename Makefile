SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include flow/stamp.mk
include tools/tools.mk
-include tools/back.mk
-include tools/verify.mk
-include tb/bench.mk
include tools/simulator.mk
-include flow/pipe.mk
-include flow/pipe_back.mk
-include flow/top.mk
-include scripts/checks.mk
-include scripts/verify.mk
include tools/equiv.mk

.PHONY: all
all: pipe-place top-place

# continuous integration
CI_STEPS := ci-lock ci-pipe-function ci-top-function ci-pipe-place ci-pipe-equiv ci-pipe-early ci-top-early ci-floorplan
.PHONY: ci $(CI_STEPS)
ci:
	@mkdir -p build/ci && rm -f build/ci/*.result
	@for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
			echo "PASS $$step" | tee build/ci/$$step.result; \
		else \
			echo "FAIL $$step (last lines of build/ci/$$step.log)"; tail -n 25 build/ci/$$step.log; \
			echo "FAIL $$step" > build/ci/$$step.result; \
		fi; \
	done
	@passed=$$(grep -l '^PASS' build/ci/*.result | wc -l); failed=$$(grep -l '^FAIL' build/ci/*.result | wc -l); \
		echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# sign-off
SIGNOFF_FUNCTION ?= lock,design,bench
.PHONY: ci-lock ci-pipe-function ci-top-function ci-pipe-early ci-top-early
ci-lock:
	signoff lock

ci-pipe-function:
	signoff run signoff/oam_pipe.toml --only $(SIGNOFF_FUNCTION)

ci-top-function:
	signoff run signoff/oam_stamper.toml --only $(SIGNOFF_FUNCTION)

ci-pipe-early: build/pipe/place.def
	signoff run signoff/oam_pipe.toml --early build/pipe/place.def

ci-top-early: build/top/place.def
	signoff run signoff/oam_stamper.toml --early build/top/place.def

# placement and floorplan steps of CI
.PHONY: ci-pipe-place ci-floorplan
ci-pipe-place: pipe-ci

ci-floorplan: top-place
	$(MAKE) --no-print-directory check-floorplan check-slvt check-bad-inputs
