SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include flow/stamp.mk
include tools/tools.mk
-include tb/bench.mk
-include flow/pipe.mk
-include flow/top.mk
-include scripts/checks.mk

.PHONY: all
all: pipe-place top-place
