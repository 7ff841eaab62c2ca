# simulator command lines of the scan shift and reset checks
VERIFY_THREADS ?= 3
VERIFY_TIME_LIMIT ?= 900

# Netlists run without their timing, from unknown registers. The check's own cell models
# carry no specify blocks, so the option only matters for models that do.
# $(call verify_netlist_sim,FILE_LIST,SOURCES,TOP,CACHE,LOG,PLUSARGS)
verify_netlist_sim = timeout $(VERIFY_TIME_LIMIT) poppy sim --timescale 1ns/1ps -nospecify --threads $(VERIFY_THREADS) \
	--build-threads $(VERIFY_THREADS) --cache $(4) -f $(1) $(2) --top $(3) $(6) > $(5) 2>&1

# RTL in four states, every register and memory unknown at the start
# $(call verify_rtl_sim,SOURCES,TOP,CACHE,LOG)
verify_rtl_sim = timeout $(VERIFY_TIME_LIMIT) poppy sim --timescale 1ns/1ps --threads $(VERIFY_THREADS) \
	--build-threads $(VERIFY_THREADS) --cache $(3) $(1) --top $(2) > $(4) 2>&1
