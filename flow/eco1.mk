# ECO 1: programmable histogram bin scale, made on the routed release partition
# The release sources and scripts stay as they are. The change is a patch that is applied
# to a copy of rtl/ and tb/, and its layout is a stage on the release database.
ECO1_PATCH := eco/eco1.patch
ECO1_SRC := build/eco1/src
ECO1_PIPE := build/pipe_eco1
ECO1_TOP := build/top_eco1
ECO1_LOGS := $(ECO1_PIPE)/logs
ECO1_REPORTS := $(ECO1_PIPE)/reports
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(PIPE_RTL))
ECO1_START_PIPE := build/pipe
ECO1_START_TOP := build/top

# Inside the ECO's own calls of the release rules only those rules are wanted.
ifneq ($(PIPE),$(ECO1_PIPE))

.PHONY: eco1 eco1-src eco1-synth eco1-pipe eco1-top eco1-handoff eco1-timing
eco1: eco1-handoff
eco1-src: $(ECO1_SRC)/patched
eco1-synth: $(ECO1_PIPE)/synth.v

$(ECO1_LOGS) $(ECO1_REPORTS):
	mkdir -p $@

# patched copy of the sources
$(ECO1_SRC)/patched: $(call stamp,eco1-src,$(wildcard rtl/*.sv tb/*.sv) $(ECO1_PATCH))
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_PATCH)
	touch $@

# synthesis of the patched partition, with the release settings
$(ECO1_PIPE)/synth.v: $(ECO1_SRC)/patched \
		$(call stamp,eco1-synth,$(ECO1_PATCH) $(PIPE_SDC_FUNC) tools/synth.tcl $(PIPE_COMMON)) | $(ECO1_LOGS) $(ECO1_REPORTS)
	$(call synthesize,oam_pipe,$(ECO1_RTL),$(PIPE_SDC_FUNC),$@,$(ECO1_REPORTS),$(SYNTH_DONT_USE_PIPE),,,$(ECO1_LOGS)/synth.log)

# the changed registers' cones, cut where the routed partition already carries a net
ECO1_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
ECO1_LIBS := $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_*))
$(ECO1_PIPE)/edits.tcl: $(ECO1_PIPE)/synth.v $(ECO1_START_PIPE)/final.v $(call stamp,eco1-cone,flow/oam_pipe/eco_cone.py) | $(ECO1_LOGS)
	python3 flow/oam_pipe/eco_cone.py --patched-synth $< --routed $(ECO1_START_PIPE)/final.v --lef $(ECO1_LEFS) --lib $(ECO1_LIBS) \
		--tcl $@ --report $(ECO1_REPORTS)/cone.json > $(ECO1_LOGS)/cone.log 2>&1 || { cat $(ECO1_LOGS)/cone.log; exit 1; }
	cat $(ECO1_LOGS)/cone.log

# the ECO on the routed release partition: new cells placed among locked start cells,
# routed incrementally and repaired where the change disturbed timing
$(ECO1_PIPE)/eco.odb: $(ECO1_START_PIPE)/final.odb $(ECO1_PIPE)/edits.tcl \
		$(call stamp,eco1-stage,flow/oam_pipe/eco.tcl $(PIPE_SDC_FUNC) $(PIPE_COMMON)) | $(ECO1_REPORTS)
	STAGE_DB_IN=$< STAGE_DB=$@ PIPE_SDC=$(PIPE_SDC_FUNC) ECO_EDITS=$(ECO1_PIPE)/edits.tcl ECO_REPORTS=$(ECO1_REPORTS) \
	$(call layout,flow/oam_pipe/eco.tcl,$(ECO1_LOGS)/eco.log)
	test ! -s $(ECO1_REPORTS)/eco_route_drc.rpt || { echo 'router violations left, see $(ECO1_REPORTS)/eco_route_drc.rpt'; exit 1; }
	grep -E '^(cells|nets)' $(ECO1_REPORTS)/eco_changes.rpt

# fill, checks, the routed database, DEF and netlist; the views of an older ECO go
ECO1_PIPE_VIEWS := final.gds oam_pipe.lef oam_pipe_abstract.lef oam_pipe_SS.lib oam_pipe_TT.lib oam_pipe_FF.lib views
$(ECO1_PIPE)/final.odb: $(ECO1_PIPE)/eco.odb $(call stamp,eco1-finish,flow/oam_pipe/finish.tcl $(PIPE_COMMON))
	rm -rf $(addprefix $(ECO1_PIPE)/,$(ECO1_PIPE_VIEWS))
	STAGE_DB_IN=$< STAGE_DB=$@ STAGE_DEF=$(ECO1_PIPE)/final.def STAGE_NETLIST=$(ECO1_PIPE)/final.v PIPE_REPORTS=$(ECO1_REPORTS) \
	$(call layout,flow/oam_pipe/finish.tcl,$(ECO1_LOGS)/finish.log)
$(ECO1_PIPE)/final.def $(ECO1_PIPE)/final.v: $(ECO1_PIPE)/final.odb ;

# The release rules make the ECO's GDS and views, with the ECO's folders. Its final
# databases are given as made, so that make does not look behind them.
ECO1_MADE := $(foreach file,final.odb final.def final.v,-o $(ECO1_PIPE)/$(file) -o $(ECO1_TOP)/$(file))
ECO1_MAKE = $(MAKE) --no-print-directory PIPE=$(ECO1_PIPE) TOP=$(ECO1_TOP) STAMP_DIR=build/stamps/eco1 \
	FLAT_DIR=build/flat_eco1 VERIFY_DIR=build/verify_eco1 RESET_X_RTL=$(ECO1_SRC)/rtl \
	IR_TOP_DIR=build/signoff/oam_stamper_eco1/ir IR_PIPE_DIR=build/signoff/oam_pipe_eco1/ir \
	FLAT_MAKE_FLAGS='$(ECO1_MADE)' $(ECO1_MADE)

eco1-pipe: $(ECO1_PIPE)/final.odb
	$(ECO1_MAKE) pipe-gds pipe-views pipe-handoff-extra

# the top: the release database unchanged, with the ECO partition's views in its four places
ECO1_TOP_VIEWS := final.gds views views_checks oam_stamper_abstract.lef
$(ECO1_TOP)/final.odb: $(ECO1_START_TOP)/final.odb $(ECO1_START_TOP)/final.def $(ECO1_START_TOP)/final.v
	rm -rf $(addprefix $(ECO1_TOP)/,$(ECO1_TOP_VIEWS))
	mkdir -p $(ECO1_TOP)/logs $(ECO1_TOP)/reports
	cp $(ECO1_START_TOP)/final.def $(ECO1_START_TOP)/final.v $(ECO1_TOP)/
	cp $(ECO1_START_TOP)/final.odb $@
$(ECO1_TOP)/final.def $(ECO1_TOP)/final.v: $(ECO1_TOP)/final.odb ;

# the start of the top's [frozen] check: the release top's DEF, read with the release
# partition's LEF and written again as a database of the sign-off command's reader
ECO1_RELEASE_TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
	views/oam_pll.lef $(ECO1_START_PIPE)/oam_pipe.lef
$(ECO1_TOP)/release_top.odb: $(ECO1_START_TOP)/final.def $(ECO1_START_PIPE)/oam_pipe.lef \
		$(call stamp,eco1-release-top,flow/oam_stamper/release_top_db.tcl)
	mkdir -p $(ECO1_TOP)/logs
	RELEASE_TOP_LEFS='$(ECO1_RELEASE_TOP_LEFS)' RELEASE_TOP_DEF=$< RELEASE_TOP_DB=$@ \
	openroad -no_init -no_splash -threads 1 -exit flow/oam_stamper/release_top_db.tcl > $(ECO1_TOP)/logs/release_top_db.log 2>&1 \
		|| { tail -n 30 $(ECO1_TOP)/logs/release_top_db.log; exit 1; }
	grep '^release top:' $(ECO1_TOP)/logs/release_top_db.log

eco1-top: eco1-pipe $(ECO1_TOP)/final.odb $(ECO1_TOP)/release_top.odb
	$(ECO1_MAKE) top-gds top-views

eco1-handoff: eco1-pipe eco1-top

# timing of the ECO partition in both modes
eco1-timing: $(ECO1_PIPE)/final.odb
	$(ECO1_MAKE) $(foreach mode,func shift,$(ECO1_REPORTS)/final_$(mode).figures)

# an own script of the sign-off on the ECO's databases, such as eco1-step-flat-timing
eco1-step-%:
	$(ECO1_MAKE) $* $(SIGNOFF_ECO1_SETTINGS)

endif
