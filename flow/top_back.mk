# partition and pll views by corner
# Placement views time the partition's clock as ideal, with the whole clock network's
# load on its clk pin, so the trunk could not be built to them. Without a routed partition
# the top's tree and repair take timing views of the partition's clock tree stage, on
# wires estimated from its placement.
ifeq ($(PIPE_VIEWS),place)
PIPE_LIB_SS := build/pipe/tree_views/oam_pipe_SS.lib
PIPE_LIB_FF := build/pipe/tree_views/oam_pipe_FF.lib
endif
PIPE_LIB_SS ?= $(PIPE)/oam_pipe_SS.lib
PIPE_LIB_FF ?= $(PIPE)/oam_pipe_FF.lib
PLL_LIB_SS := views/oam_pll_ss.lib
PLL_LIB_FF := views/oam_pll_ff.lib
TOP_BACK_VIEWS := $(PIPE_LIB_SS) $(PIPE_LIB_FF) $(PLL_LIB_SS) $(PLL_LIB_FF)
TOP_BACK_ENV := PIPE_LIB_SS=$(PIPE_LIB_SS) PIPE_LIB_FF=$(PIPE_LIB_FF) PLL_LIB_SS=$(PLL_LIB_SS) PLL_LIB_FF=$(PLL_LIB_FF) \
	TOP_SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) TOP_REPORTS=$(TOP_REPORTS)

# The partition's outline and pins do not change after placement, so the clock tree's views
# take the placement's LEF, and the folder serves sign-off as pipe_views.
build/pipe/tree_views/oam_pipe.lef: build/pipe/place_views/oam_pipe.lef
	mkdir -p $(dir $@)
	cp $< $@
pipe-tree-views: $(addprefix build/pipe/tree_views/oam_pipe,.lef _SS.lib _TT.lib _FF.lib)
.PHONY: pipe-tree-views

build/pipe/tree_views/oam_pipe_%.lib: $(PIPE)/5_cts.odb \
		$(call stamp,pipe-tree-views,flow/oam_stamper/pipe_tree_views.tcl $(PIPE_SDC_FUNC) $(PIPE_COMMON)) | $(PIPE_LOGS)
	mkdir -p $(dir $@)
	VIEW_CORNER=$* PIPE_SDC=$(PIPE_SDC_FUNC) VIEW_SDC=$(dir $@)views_$*.sdc STAGE_DB_IN=$< VIEW_LIB=$@ \
	$(call layout,flow/oam_stamper/pipe_tree_views.tcl,$(PIPE_LOGS)/tree_views_$*.log)

.PHONY: top-cts top-route top-final top-gds top-back-timing
top-cts: $(TOP)/6_cts.odb
top-route: $(TOP)/7_route.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-back-timing: $(TOP_REPORTS)/back_stages.txt

# clock trunk and trees, delay lines, setup and hold repair, register line in shift
$(TOP)/6_cts.odb: $(TOP)/5_place.odb $(TOP_BACK_VIEWS) \
		$(call stamp,top-cts,flow/oam_stamper/cts.tcl flow/oam_pipe/restitch.tcl $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_BACK_VIEWS) $(TOP_COMMON)) | $(TOP_LOGS)
	STAGE_DB_IN=$< STAGE_DB=$@ TOP_SDC=$(TOP_SDC_FUNC) TOP_SHIFT_SDC=$(TOP_SDC_SHIFT) PLL_HALO_UM=$(PLL_HALO_UM) $(TOP_BACK_ENV) \
	$(call layout,flow/oam_stamper/cts.tcl,$(TOP_LOGS)/cts.log)

# global route, repair on its wires, detailed route, then repair on extracted wires:
# hold in shift, and setup again in the functional mode
$(TOP)/7_route.odb: $(TOP)/6_cts.odb \
		$(call stamp,top-route,flow/oam_stamper/route.tcl flow/oam_stamper/repair_routed.tcl $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_BACK_VIEWS) $(TOP_COMMON)) | $(TOP_REPORTS)
	STAGE_DB_IN=$< STAGE_DB=$(TOP)/7_route_func.odb TOP_SDC=$(TOP_SDC_FUNC) $(TOP_BACK_ENV) \
	$(call layout,flow/oam_stamper/route.tcl,$(TOP_LOGS)/route.log)
	STAGE_DB_IN=$(TOP)/7_route_func.odb STAGE_DB=$(TOP)/7_route_shift.odb REPAIR_SDC=$(TOP_SDC_SHIFT) REPAIR_HOLD=1 $(TOP_BACK_ENV) \
	$(call layout,flow/oam_stamper/repair_routed.tcl,$(TOP_LOGS)/repair_shift.log)
	STAGE_DB_IN=$(TOP)/7_route_shift.odb STAGE_DB=$@ REPAIR_SDC=$(TOP_SDC_FUNC) REPAIR_HOLD=0 $(TOP_BACK_ENV) \
	$(call layout,flow/oam_stamper/repair_routed.tcl,$(TOP_LOGS)/repair_func.log)
	@test ! -s $(TOP_REPORTS)/7_route_drc.rpt || echo "router violations left: $$(grep -c 'violation type' $(TOP_REPORTS)/7_route_drc.rpt), see $(TOP_REPORTS)/7_route_drc.rpt"

# fill, checks, the routed database, DEF and netlist
$(TOP)/final.odb: $(TOP)/7_budget.odb $(call stamp,top-finish,flow/oam_stamper/finish.tcl $(TOP_COMMON)) | $(TOP_REPORTS)
	STAGE_DB_IN=$< STAGE_DB=$@ STAGE_DEF=$(TOP)/final.def STAGE_NETLIST=$(TOP)/final.v \
	PIPE_LIB=$(PIPE_LIB_SS) PLL_LIB=$(PLL_LIB_SS) TOP_REPORTS=$(TOP_REPORTS) \
	$(call layout,flow/oam_stamper/finish.tcl,$(TOP_LOGS)/finish.log)
$(TOP)/final.def $(TOP)/final.v: $(TOP)/final.odb ;

# GDS with the kit's cells and the partition's GDS in each of its four places
# The pll has no layout and stays an empty cell of its LEF.
TOP_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PIPE_LEF) $(PLL_LEF)
TOP_GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PIPE)/final.gds
$(TOP)/final.gds: $(TOP)/final.def $(PIPE)/final.gds $(call stamp,top-gds,flow/oam_stamper/gds.py $(PIPE_LEF) $(PLL_LEF)) | $(TOP_LOGS)
	$(PYTHON_EXE) flow/oam_stamper/gds.py --def $< --lef $(TOP_GDS_LEFS) --gds $(TOP_GDS_CELLS) --black-box oam_pll \
		--map $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ > $(TOP_LOGS)/gds.log 2>&1 || { tail -n 30 $(TOP_LOGS)/gds.log; exit 1; }
	cat $(TOP_LOGS)/gds.log

# timing and clock arrivals of each stage, one mode and corner a session
TOP_BACK_STAGES := 6_cts 7_route final
TOP_BACK_FIGURES := $(foreach stage,$(TOP_BACK_STAGES),$(foreach mode,func shift,$(foreach corner,SS FF,$(TOP_REPORTS)/$(stage)_$(mode)_$(corner).figures)))
define top_back_report
$(TOP_REPORTS)/$(1)_$(2)_$(3).figures: $(TOP)/$(1).odb $(PIPE_LIB_$(3)) $(PLL_LIB_$(3)) \
		$(call stamp,top-back-report,flow/oam_stamper/report.tcl $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_COMMON))
	STAGE_DB_IN=$$< REPORT_STAGE=$(1) REPORT_MODE=$(2) REPORT_CORNER=$(3) \
	REPORT_CLOCK=$(if $(filter func,$(2)),core_clk,scan_clk) TOP_SDC=constraints/oam_stamper.$(2).sdc \
	PIPE_LIB=$(PIPE_LIB_$(3)) PLL_LIB=$(PLL_LIB_$(3)) $(TOP_BACK_ENV) \
	$$(call layout,flow/oam_stamper/report.tcl,$(TOP_LOGS)/report_$(1)_$(2)_$(3).log)
endef
$(foreach stage,$(TOP_BACK_STAGES),$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call top_back_report,$(stage),$(mode),$(corner))))))

$(TOP_REPORTS)/back_stages.txt: $(TOP_BACK_FIGURES)
	for figures in $^; do printf '%s' "$$(basename $$figures .figures)"; awk '{printf " %s=%s", $$1, $$2}' $$figures; echo; done > $@
	cat $@
