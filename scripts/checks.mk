CHECKS := $(TOP)/checks
CHECK_TOP_DEF ?= $(TOP)/place.def
CHECK_PIPE_DEF ?= $(PIPE)/place.def

# targets of the floorplan and scan plan
UTILIZATION_LIMIT_PCT := 50
CHANNEL_LIMIT_UM := 12
SLVT_LIMIT_PCT := 35
PIPE_SRAM_ORIENT := MY

CHECK_SETTINGS := CHECK_HALO_UM=$(PLL_HALO_UM) TOP_SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) PIPE_SRAM_ORIENT=$(PIPE_SRAM_ORIENT)

.PHONY: checks check-floorplan check-utilization check-channels check-slvt check-halo check-targets check-bad-inputs
checks: check-floorplan check-slvt
check-floorplan: check-utilization check-channels check-halo check-targets

$(CHECKS):
	mkdir -p $@

check-utilization: | $(CHECKS)
	CHECK_DEF=$(CHECK_PIPE_DEF) CHECK_LIMIT_PCT=$(UTILIZATION_LIMIT_PCT) \
	$(call layout,scripts/partition_utilization.tcl,$(CHECKS)/utilization.log)
	grep '^check' $(CHECKS)/utilization.log

check-channels: | $(CHECKS)
	CHECK_DEF=$(CHECK_TOP_DEF) CHECK_MAX_CHANNEL_UM=$(CHANNEL_LIMIT_UM) \
	$(call layout,scripts/channel_widths.tcl,$(CHECKS)/channels.log)
	grep '^check' $(CHECKS)/channels.log

# The wiring over the PLL is judged on a routed layout only, so CI's placement leaves it out.
CHECK_HALO_WIRING ?= 1
check-halo: | $(CHECKS)
	CHECK_DEF=$(CHECK_TOP_DEF) CHECK_HALO_UM=$(PLL_HALO_UM) CHECK_HALO_WIRING=$(CHECK_HALO_WIRING) \
	$(call layout,scripts/pll_halo.tcl,$(CHECKS)/halo.log)
	grep '^check' $(CHECKS)/halo.log

check-targets: | $(CHECKS)
	CHECK_DEF=$(CHECK_PIPE_DEF) $(CHECK_SETTINGS) \
	$(call layout,scripts/floorplan_targets.tcl,$(CHECKS)/targets_pipe.log)
	grep '^check' $(CHECKS)/targets_pipe.log
	CHECK_DEF=$(CHECK_TOP_DEF) CHECK_PARTITION_DEF=$(CHECK_PIPE_DEF) $(CHECK_SETTINGS) \
	$(call layout,scripts/floorplan_targets.tcl,$(CHECKS)/targets_top.log)
	grep '^check' $(CHECKS)/targets_top.log

# The four partitions count alike, so the partition's netlist is taken four times.
check-slvt:
	python3 scripts/slvt_share.py --limit $(SLVT_LIMIT_PCT) '$(CHECK_PIPE_DEF)*4' $(CHECK_TOP_DEF)

# Each check must fail on its own bad case.
check-bad-inputs: | $(CHECKS)
	if ( CHECK_DEF=tests/cases/dense_partition.def CHECK_LIMIT_PCT=$(UTILIZATION_LIMIT_PCT) \
		$(call layout,scripts/partition_utilization.tcl,$(CHECKS)/bad_utilization.log) ); then exit 1; fi
	if ( PIPE_LEF=tests/cases/partition_outline.lef CHECK_DEF=tests/cases/bad_top_floorplan.def \
		CHECK_MAX_CHANNEL_UM=$(CHANNEL_LIMIT_UM) \
		$(call layout,scripts/channel_widths.tcl,$(CHECKS)/bad_channels.log) ); then exit 1; fi
	if ( PIPE_LEF=tests/cases/partition_outline.lef CHECK_DEF=tests/cases/pll_halo_intrusion.def \
		CHECK_HALO_UM=$(PLL_HALO_UM) \
		$(call layout,scripts/pll_halo.tcl,$(CHECKS)/bad_halo.log) ); then exit 1; fi
	if ( PIPE_LEF=tests/cases/partition_outline.lef CHECK_DEF=tests/cases/bad_top_floorplan.def \
		CHECK_PARTITION_DEF=tests/cases/partition_rows.def $(CHECK_SETTINGS) \
		$(call layout,scripts/floorplan_targets.tcl,$(CHECKS)/bad_targets.log) ); then exit 1; fi
	if ( PIPE_LEF=tests/cases/partition_pins.lef CHECK_DEF=tests/cases/shifted_partition.def \
		CHECK_PARTITION_DEF=tests/cases/partition_rows.def $(CHECK_SETTINGS) \
		$(call layout,scripts/floorplan_targets.tcl,$(CHECKS)/bad_grid.log) ); then exit 1; fi
	grep '^check fault: u_pipe_e1: pin centres 0.018 um off the top.s M5 tracks' $(CHECKS)/bad_grid.log
	grep '^check fault: u_pipe_e1: cell sites 0.018 um off the top.s site grid' $(CHECKS)/bad_grid.log
	grep '^check fault: u_pipe_w1: partition row .* other rail order' $(CHECKS)/bad_grid.log
	! grep -e '^check fault: u_pipe_w2' -e '^check fault: u_pipe_e2' $(CHECKS)/bad_grid.log
	if python3 scripts/slvt_share.py --limit $(SLVT_LIMIT_PCT) tests/cases/slvt_heavy.v; then exit 1; fi
	@echo "every check failed on its bad input"

# static IR drop per rail through both levels, from the sign-off runs' voltage files
IR_TOP_DIR ?= build/signoff/oam_stamper/ir
IR_PIPE_DIR ?= build/signoff/oam_pipe/ir
# each rail 3% through both levels, of which the top's grid 2% and the partition's 1%
IR_LIMITS := --limit VDD=3 --limit VSS=3 --share VDD=2:1 --share VSS=2:1 --limit VDDPLL=2:top --ground VSS

.PHONY: ir-total ir-bad-input
ir-total:
	python3 scripts/ir_total.py --top $(IR_TOP_DIR) --block $(IR_PIPE_DIR) \
		--instances u_pipe_w2,u_pipe_w1,u_pipe_e1,u_pipe_e2 $(IR_LIMITS)

# a partition whose own drop takes the sum over the limit, and a top grid over its share
# with the sum within the limit
ir-bad-input:
	@mkdir -p build
	if python3 scripts/ir_total.py --top tests/cases/ir_sum/top --block tests/cases/ir_sum/partition \
		--instances u_pipe_w2,u_pipe_e1 --limit VDD=3 --limit VSS=3 --ground VSS; then exit 1; fi
	if python3 scripts/ir_total.py --top tests/cases/ir_share/top --block tests/cases/ir_share/partition \
		--instances u_pipe_w2,u_pipe_e1 --limit VSS=3 --share VSS=2:1 --ground VSS > build/ir_share_bad.log; \
		then cat build/ir_share_bad.log; exit 1; fi
	grep '^check ir/VSS: PASS' build/ir_share_bad.log
	grep '^check ir/VSS/top: FAIL' build/ir_share_bad.log
	@echo "the IR sum and the top's share failed on their bad inputs"
