# folders of the views, their intermediate files and logs
TOP_VIEWS_DIR ?= $(TOP)/views
TOP_VIEWS_WORK ?= $(TOP)
TOP_VIEWS_LOGS ?= $(TOP_LOGS)

# routed top and the partition's views by corner
TOP_VIEWS_DB ?= $(TOP)/final.odb
TOP_VIEWS_NETLIST ?= $(TOP)/final.v
TOP_VIEWS_DEF ?= $(TOP)/final.def
TOP_VIEWS_GDS ?= $(TOP)/final.gds
TOP_VIEWS_PIPE_DIR ?= $(PIPE)
TOP_VIEWS_CORNERS := SS TT FF
TOP_VIEWS_MODES := func shift
TOP_VIEWS_PLL_LIB_SS := views/oam_pll_ss.lib
TOP_VIEWS_PLL_LIB_TT := views/oam_pll_tt.lib
TOP_VIEWS_PLL_LIB_FF := views/oam_pll_ff.lib
TOP_VIEWS_SIGNOFF_SDC_func := $(TOP_SDC_FUNC)
TOP_VIEWS_SIGNOFF_SDC_shift := $(TOP_SDC_SHIFT)

TOP_VIEWS_LIBS := $(foreach corner,$(TOP_VIEWS_CORNERS),$(TOP_VIEWS_DIR)/oam_stamper_$(corner).lib)
TOP_VIEWS_SPEFS := $(foreach corner,$(TOP_VIEWS_CORNERS),$(TOP_VIEWS_DIR)/oam_stamper_$(corner).spef)
TOP_VIEWS_SDCS := $(foreach corner,$(TOP_VIEWS_CORNERS),$(foreach mode,$(TOP_VIEWS_MODES),$(TOP_VIEWS_DIR)/oam_stamper_$(corner).$(mode).sdc))
TOP_VIEWS_INTERFACE := $(TOP_VIEWS_DIR)/oam_stamper.interface.sdc
TOP_VIEWS_FILES := $(TOP_VIEWS_LIBS) $(TOP_VIEWS_SPEFS) $(TOP_VIEWS_SDCS) $(TOP_VIEWS_INTERFACE) \
	$(addprefix $(TOP_VIEWS_DIR)/oam_stamper,.lef .v)

# static timing of the views, one corner and one mode a session
# $(call views_timer,SCRIPT,LOG)
views_timer = sta -no_init -no_splash -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

.PHONY: top-views top-views-check top-views-bad-input pipe-handoff-extra
top-views: $(TOP_VIEWS_FILES)

# timing model and parasitics, one corner a session
# The slow session also writes the abstract and the netlist.
define top_view
$(TOP_VIEWS_DIR)/oam_stamper_$(1).lib: $(TOP_VIEWS_DB) $(TOP_VIEWS_PIPE_DIR)/oam_pipe_$(1).lib $(TOP_VIEWS_PLL_LIB_$(1)) \
		$(call stamp,top-views,flow/oam_stamper/handoff.tcl $(TOP_SDC_FUNC) $(TOP_COMMON))
	mkdir -p $(TOP_VIEWS_DIR) $(TOP_VIEWS_WORK) $(TOP_VIEWS_LOGS)
	VIEW_CORNER=$(1) STAGE_DB_IN=$$< PIPE_LIB=$(TOP_VIEWS_PIPE_DIR)/oam_pipe_$(1).lib PLL_LIB=$(TOP_VIEWS_PLL_LIB_$(1)) \
	TOP_SDC=$(TOP_SDC_FUNC) VIEW_SDC=$(TOP_VIEWS_WORK)/views_$(1).sdc VIEW_SPEF=$(TOP_VIEWS_DIR)/oam_stamper_$(1).spef VIEW_LIB=$$@ \
	TOP_SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	$(if $(filter SS,$(1)),VIEW_LEF=$(TOP_VIEWS_WORK)/oam_stamper_abstract.lef VIEW_NETLIST=$(TOP_VIEWS_DIR)/oam_stamper.v) \
	$$(call layout,flow/oam_stamper/handoff.tcl,$(TOP_VIEWS_LOGS)/views_$(1).log)
$(TOP_VIEWS_DIR)/oam_stamper_$(1).spef: $(TOP_VIEWS_DIR)/oam_stamper_$(1).lib ;
endef
$(foreach corner,$(TOP_VIEWS_CORNERS),$(eval $(call top_view,$(corner))))
$(TOP_VIEWS_DIR)/oam_stamper.v: $(TOP_VIEWS_DIR)/oam_stamper_SS.lib ;

# constraints of each corner and mode, with the budgets and the clock arrivals that they
# count from as plain numbers, from the sign-off constraints on the routed netlist
# The functional session at SS also writes the interface file, and removes the earlier
# copies of the sign-off constraints, which needed the sign-off helper.
TOP_VIEWS_HELPER_COPIES := $(addprefix $(TOP_VIEWS_DIR)/oam_stamper,.func.sdc .shift.sdc)
define top_sdc
$(TOP_VIEWS_DIR)/oam_stamper_$(1).$(2).sdc: $(TOP_VIEWS_DIR)/oam_stamper_$(1).spef $(TOP_VIEWS_DIR)/oam_stamper.v \
		$(TOP_VIEWS_PIPE_DIR)/oam_pipe_$(1).lib $(TOP_VIEWS_PLL_LIB_$(1)) \
		$(call stamp,top-views-sdc,flow/oam_pipe/handoff_sdc.tcl $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) flow/common/views.tcl)
	mkdir -p $(TOP_VIEWS_DIR) $(TOP_VIEWS_WORK) $(TOP_VIEWS_LOGS)
	VIEW_CORNER=$(1) VIEW_TOP=oam_stamper VIEW_NETLIST=$(TOP_VIEWS_DIR)/oam_stamper.v VIEW_SPEF=$(TOP_VIEWS_DIR)/oam_stamper_$(1).spef \
	VIEW_LIBS='$(TOP_VIEWS_PIPE_DIR)/oam_pipe_$(1).lib $(TOP_VIEWS_PLL_LIB_$(1))' SIGNOFF_SDC=$(TOP_VIEWS_SIGNOFF_SDC_$(2)) \
	VIEW_SDC=$$@ VIEW_SLACKS=$(TOP_VIEWS_WORK)/oam_stamper_$(1).$(2).slacks \
	$(if $(filter SS.func,$(1).$(2)),VIEW_INTERFACE_SDC=$(TOP_VIEWS_INTERFACE)) \
	$$(call views_timer,flow/oam_pipe/handoff_sdc.tcl,$(TOP_VIEWS_LOGS)/views_sdc_$(1)_$(2).log)
	$(if $(filter SS.func,$(1).$(2)),rm -f $(TOP_VIEWS_HELPER_COPIES))
$(TOP_VIEWS_WORK)/oam_stamper_$(1).$(2).slacks: $(TOP_VIEWS_DIR)/oam_stamper_$(1).$(2).sdc ;
endef
$(foreach corner,$(TOP_VIEWS_CORNERS),$(foreach mode,$(TOP_VIEWS_MODES),$(eval $(call top_sdc,$(corner),$(mode)))))
$(TOP_VIEWS_INTERFACE): $(TOP_VIEWS_DIR)/oam_stamper_SS.func.sdc ;

# Each pin takes the metal of its own net that the abstract had made an obstruction, and
# the vias near the edges join the obstructions, as for the partition.
$(TOP_VIEWS_DIR)/oam_stamper.lef: $(TOP_VIEWS_DIR)/oam_stamper_SS.lib $(TOP_VIEWS_GDS) $(call stamp,top-views-lef,flow/oam_pipe/abstract_pins.py)
	$(PYTHON_EXE) flow/oam_pipe/abstract_pins.py $(TOP_VIEWS_WORK)/oam_stamper_abstract.lef $@ --cell oam_stamper \
		--gds $(TOP_VIEWS_GDS) > $(TOP_VIEWS_LOGS)/views_lef.log 2>&1 || { cat $(TOP_VIEWS_LOGS)/views_lef.log; exit 1; }
	cat $(TOP_VIEWS_LOGS)/views_lef.log

# views of the partition that its own hand-off rules leave out
PIPE_VIEWS_DIR ?= $(PIPE)/views
PIPE_VIEWS_WORK ?= $(PIPE)
PIPE_VIEWS_LOGS ?= $(PIPE_LOGS)
PIPE_VIEWS_DB ?= $(PIPE)/final.odb
PIPE_VIEWS_NETLIST ?= $(PIPE)/final.v
PIPE_VIEWS_SIGNOFF_SDC_func := $(PIPE_SDC_FUNC)
PIPE_VIEWS_SIGNOFF_SDC_shift := $(PIPE_SDC_SHIFT)
PIPE_VIEWS_SPEFS := $(foreach corner,$(TOP_VIEWS_CORNERS),$(PIPE_VIEWS_DIR)/oam_pipe_$(corner).spef)
PIPE_VIEWS_SDCS := $(foreach corner,$(TOP_VIEWS_CORNERS),$(foreach mode,$(TOP_VIEWS_MODES),$(PIPE_VIEWS_DIR)/oam_pipe_$(corner).$(mode).sdc))
PIPE_VIEWS_EXTRA := $(PIPE_VIEWS_SPEFS) $(PIPE_VIEWS_SDCS)
pipe-handoff-extra: $(PIPE_VIEWS_EXTRA)

define pipe_spef
$(PIPE_VIEWS_DIR)/oam_pipe_$(1).spef: $(PIPE_VIEWS_DB) $(call stamp,pipe-views-spef,flow/oam_pipe/spef.tcl $(PIPE_COMMON))
	mkdir -p $(PIPE_VIEWS_DIR) $(PIPE_VIEWS_LOGS)
	VIEW_CORNER=$(1) STAGE_DB_IN=$$< VIEW_SPEF=$$@ \
	$$(call layout,flow/oam_pipe/spef.tcl,$(PIPE_VIEWS_LOGS)/views_spef_$(1).log)
endef
$(foreach corner,$(TOP_VIEWS_CORNERS),$(eval $(call pipe_spef,$(corner))))

PIPE_VIEWS_HELPER_COPIES := $(addprefix $(PIPE_VIEWS_DIR)/oam_pipe,.func.sdc .shift.sdc)
define pipe_sdc
$(PIPE_VIEWS_DIR)/oam_pipe_$(1).$(2).sdc: $(PIPE_VIEWS_DIR)/oam_pipe_$(1).spef $(PIPE_VIEWS_NETLIST) \
		$(call stamp,pipe-views-sdc,flow/oam_pipe/handoff_sdc.tcl $(PIPE_SDC_FUNC) $(PIPE_SDC_SHIFT) flow/common/views.tcl)
	mkdir -p $(PIPE_VIEWS_DIR) $(PIPE_VIEWS_WORK) $(PIPE_VIEWS_LOGS)
	VIEW_CORNER=$(1) VIEW_TOP=oam_pipe VIEW_NETLIST=$(PIPE_VIEWS_NETLIST) VIEW_SPEF=$(PIPE_VIEWS_DIR)/oam_pipe_$(1).spef \
	VIEW_LIBS= SIGNOFF_SDC=$(PIPE_VIEWS_SIGNOFF_SDC_$(2)) VIEW_SDC=$$@ VIEW_SLACKS=$(PIPE_VIEWS_WORK)/oam_pipe_$(1).$(2).slacks \
	$$(call views_timer,flow/oam_pipe/handoff_sdc.tcl,$(PIPE_VIEWS_LOGS)/views_pipe_sdc_$(1)_$(2).log)
	rm -f $(PIPE_VIEWS_HELPER_COPIES)
$(PIPE_VIEWS_WORK)/oam_pipe_$(1).$(2).slacks: $(PIPE_VIEWS_DIR)/oam_pipe_$(1).$(2).sdc ;
endef
$(foreach corner,$(TOP_VIEWS_CORNERS),$(foreach mode,$(TOP_VIEWS_MODES),$(eval $(call pipe_sdc,$(corner),$(mode)))))

# checks of the views
# Each check prints its lines and sets failed=1 on a failure, so that every check runs and
# shows its result before the call fails.
TOP_VIEWS_CHECKS ?= $(TOP_VIEWS_WORK)/views_checks
PIPE_VIEWS_LEF ?= $(TOP_VIEWS_PIPE_DIR)/oam_pipe.lef
PIPE_VIEWS_LIBS := $(foreach corner,$(TOP_VIEWS_CORNERS),$(TOP_VIEWS_PIPE_DIR)/oam_pipe_$(corner).lib)
PIPE_VIEWS_DEF ?= $(PIPE)/final.def
TOP_VIEWS_ALL := $(TOP_VIEWS_FILES) $(TOP_VIEWS_GDS)
PIPE_VIEWS_ALL := $(PIPE_VIEWS_LEF) $(PIPE_VIEWS_LIBS) $(PIPE_VIEWS_EXTRA)
TOP_VIEWS_PACKET_PORTS := in*_valid in*_sop in*_eop in*_empty[*] in*_data[*] in*_meta[*] \
	out*_valid out*_sop out*_eop out*_err out*_empty[*] out*_data[*] out*_meta[*]
VIEWS_PHASE_LIMIT_PS := 30

# every view present and not empty
views_present = for file in $(1); do \
		if [ ! -s $$file ]; then echo "check file $$file: FAIL missing or empty"; failed=1; fi; \
	done

# Port bits of a module in a netlist, one a line.
views_ports = awk -v module=$(2) '$$1 == "module" && ($$2 == module || index($$2, module "(") == 1) { inside = 1 } \
	inside && /^endmodule/ { exit } \
	inside && /^[ \t]*(input|output|inout)[ \t]/ { \
		line = $$0; sub(/;.*/, "", line); sub(/^[ \t]*(input|output|inout)[ \t]+(wire[ \t]+)?/, "", line); \
		first = 0; last = -1; \
		if (line ~ /^\[/) { range = line; sub(/\].*/, "", range); sub(/^\[/, "", range); split(range, bound, ":"); \
			first = bound[1] + 0; last = bound[2] + 0; sub(/^\[[^]]*\][ \t]*/, "", line) } \
		count = split(line, names, /[ \t]*,[ \t]*/); \
		for (n = 1; n <= count; n++) { \
			if (last < 0) { print names[n]; continue } \
			for (bit = (first < last ? first : last); bit <= (first < last ? last : first); bit++) print names[n] "[" bit "]" } }' $(1)

# $(call views_liberty,LIBERTY,PORTS,CELL,PACKET PORTS): the cell of a Liberty file must hold
# every port bit, and each packet port bit must have a timing group, on its pin or on its
# bus. A bus stands for all bits of its type only where it has no pin groups of its own.
views_liberty = awk -v ports=$(2) -v file=$(1) -v cell=$(3) -v packet='$(4)' 'BEGIN { while ((getline name < ports) > 0) wanted[name] = 1 } \
	{ text = $$0; gsub(/\/\*.*\*\//, "", text); opens = gsub(/\{/, "{", text); closes = gsub(/\}/, "}", text); \
	  if (opens && match(text, /^[ \t]*[A-Za-z_]+[ \t]*\(/)) { \
		kind = substr(text, RSTART, RLENGTH); gsub(/[ \t(]/, "", kind); \
		arg = substr(text, RSTART + RLENGTH); sub(/\).*/, "", arg); gsub(/[" \t]/, "", arg); \
		depth++; group[depth] = kind; label[depth] = arg; \
		if (kind == "cell") incell = (arg == cell); \
		if (kind == "cell" && incell) found = 1; \
		if (kind == "pin" && incell) { count = split(arg, list, ","); for (n = 1; n <= count; n++) present[list[n]] = 1; \
			if (group[depth - 1] == "bus") members[label[depth - 1]]++ } \
		if (kind == "bus" && incell) buses[arg] = 1; \
		if (kind == "timing" && incell) { owner = group[depth - 1]; \
			if (owner == "pin") arcs[label[depth - 1]]++; else if (owner == "bus") busarcs[label[depth - 1]]++ } \
		opens-- } \
	  if (group[depth] == "type" && text ~ /bit_from[ \t]*:/) { value = text; sub(/.*:[ \t]*/, "", value); from[label[depth]] = value + 0 } \
	  if (group[depth] == "type" && text ~ /bit_to[ \t]*:/) { value = text; sub(/.*:[ \t]*/, "", value); to[label[depth]] = value + 0 } \
	  if (group[depth] == "bus" && text ~ /bus_type[ \t]*:/) { value = text; sub(/.*:[ \t]*/, "", value); gsub(/[" ;\t]/, "", value); width[label[depth]] = value } \
	  depth += opens - closes } \
	END { for (bus in buses) { type = width[bus]; low = from[type] < to[type] ? from[type] : to[type]; high = from[type] < to[type] ? to[type] : from[type]; \
		for (bit = low; bit <= high; bit++) { if (!members[bus]) present[bus "[" bit "]"] = 1; arcs[bus "[" bit "]"] += busarcs[bus] } } \
	  missing = ""; lost = 0; bare = ""; untimed = 0; \
	  for (name in wanted) { \
		if (!(name in present)) { lost++; if (lost <= 5) missing = missing " " name } \
		else if (name ~ packet && !arcs[name]) { untimed++; if (untimed <= 5) bare = bare " " name } } \
	  if (!found) { print "check liberty " file ": FAIL no cell " cell; exit 1 } \
	  if (lost) print "check liberty " file ": FAIL " lost " ports missing:" missing; \
	  if (untimed) print "check liberty " file ": FAIL " untimed " packet ports without a timing arc:" bare; \
	  if (lost || untimed) exit 1; \
	  timed = 0; for (name in arcs) timed += arcs[name]; \
	  print "check liberty " file ": PASS " length(wanted) " ports, " timed " timing groups on pins" }' $(1)

# $(call views_lef,LEF,PORTS,DEF,CELL): the macro of a LEF file must have the die's size from
# the DEF and every port bit.
views_lef = awk -v ports=$(2) -v def=$(3) -v file=$(1) -v cell=$(4) 'BEGIN { while ((getline name < ports) > 0) wanted[name] = 1; \
		while ((getline line < def) > 0) { \
			if (line ~ /^UNITS DISTANCE MICRONS/) { split(line, field, " "); unit = field[4] } \
			if (line ~ /^DIEAREA/) { split(line, field, " "); width = (field[7] - field[3]) / unit; height = (field[8] - field[4]) / unit; break } } \
		if (!unit || !width) { print "check lef " file ": FAIL no die area in " def; broken = 1; exit 1 } } \
	$$1 == "MACRO" { inside = ($$2 == cell); if (inside) found = 1 } \
	inside && $$1 == "SIZE" { size_x = $$2; size_y = $$4; sized = 1 } \
	inside && $$1 == "PIN" { present[$$2] = 1 } \
	inside && $$1 == "END" && $$2 == cell { inside = 0 } \
	END { if (broken) exit 1; \
	  if (!found) { print "check lef " file ": FAIL no MACRO " cell; exit 1 } \
	  failed = 0; \
	  if (!sized || (size_x - width) ^ 2 > 1e-6 || (size_y - height) ^ 2 > 1e-6) { \
		print "check lef " file ": FAIL SIZE " size_x " BY " size_y " against the die " width " BY " height; failed = 1 } \
	  lost = 0; missing = ""; for (name in wanted) if (!(name in present)) { lost++; if (lost <= 5) missing = missing " " name } \
	  if (lost) { print "check lef " file ": FAIL " lost " ports missing:" missing; failed = 1 } \
	  if (failed) exit 1; \
	  print "check lef " file ": PASS SIZE " size_x " BY " size_y ", " length(wanted) " ports" }' $(1)

# $(call views_abstract_check,LIBERTY FILES,LEF,NETLIST,DEF,CELL,PACKET PORTS)
views_abstract_check = ports=$$(mktemp); \
	if ! $(call views_ports,$(3),$(5)) > $$ports || [ ! -s $$ports ]; then \
		echo "check ports: FAIL no module $(5) read from $(3)"; failed=1; \
	else \
		for liberty in $(1); do $(call views_liberty,$$liberty,$$ports,$(5),$(6)) || failed=1; done; \
		$(call views_lef,$(2),$$ports,$(4),$(5)) || failed=1; \
	fi; \
	rm -f $$ports

# Each timing session writes its check lines, passed or failed, and only at its end, so a
# session that stops leaves none and fails.
# $(call views_timing_session,LABEL,CORNER,MODULE,NETLIST,SPEF,LIBERTY FILES,SDC,SETTINGS,EXPECTED LINES)
views_timing_session = result=$(TOP_VIEWS_CHECKS)/$(subst /,_,$(1)).checks; rm -f $$result; \
	( VIEW_LABEL=$(1) VIEW_CORNER=$(2) VIEW_TOP=$(3) VIEW_NETLIST=$(strip $(4)) VIEW_SPEF=$(strip $(5)) VIEW_LIBS='$(strip $(6))' \
	VIEW_SDC=$(strip $(7)) VIEW_CHECKS=$$result $(8) \
	$(call views_timer,scripts/views_timing.tcl,$(TOP_VIEWS_LOGS)/views_check_$(subst /,_,$(1)).log) ); \
	if [ ! -f $$result ]; then echo "check session $(1): FAIL no result, see $(TOP_VIEWS_LOGS)/views_check_$(subst /,_,$(1)).log"; failed=1; \
	else grep -h '^note' $(TOP_VIEWS_LOGS)/views_check_$(subst /,_,$(1)).log; cat $$result; \
		if grep -q ': FAIL' $$result || [ $$(grep -c ': PASS' $$result) -ne $(9) ]; then failed=1; fi; fi

# Flat timing of the packet ports against the mean arrival, with the functional file of the
# corner, and against core_clk_out, with the interface file, which the second session
# compares with the first.
# $(call views_interface_session,CORNER,RELATION,SDC,RESULT,SETTINGS,NAME)
views_interface_session = ( VIEW_CORNER=$(1) VIEW_RELATION=$(2) VIEW_SDC=$(3) VIEW_RESULT=$(4) \
	VIEW_LIBS=$(TOP_VIEWS_PLL_LIB_$(1)) VIEW_TOP_NETLIST=$(TOP_VIEWS_DIR)/oam_stamper.v VIEW_PIPE_NETLIST=$(PIPE_VIEWS_NETLIST) \
	VIEW_TOP_SPEF=$(TOP_VIEWS_DIR)/oam_stamper_$(1).spef VIEW_PIPE_SPEF=$(PIPE_VIEWS_DIR)/oam_pipe_$(1).spef $(5) \
	$(call layout,scripts/views_interface.tcl,$(TOP_VIEWS_LOGS)/views_$(6)_$(2).log) )
# $(call views_interface_check,NAME,CORNER,INTERFACE SDC)
views_interface_check = result=$(TOP_VIEWS_CHECKS)/$(1).checks; rm -f $$result $(TOP_VIEWS_CHECKS)/$(1)_*.result; \
	$(call views_interface_session,$(2),core_clk,$(TOP_VIEWS_DIR)/oam_stamper_$(2).func.sdc,$(TOP_VIEWS_CHECKS)/$(1)_core_clk.result,,$(1)); \
	$(call views_interface_session,$(2),core_clk_out,$(3),$(TOP_VIEWS_CHECKS)/$(1)_core_clk_out.result,\
		VIEW_SIGNOFF_RESULT=$(TOP_VIEWS_CHECKS)/$(1)_core_clk.result VIEW_FIGURES=$(TOP_VIEWS_WORK)/oam_stamper_$(2).func.slacks \
		VIEW_CHECKS=$$result VIEW_PHASE_LIMIT_PS=$(VIEWS_PHASE_LIMIT_PS) VIEW_PHASE_BUDGET_PS=$(VIEWS_PHASE_LIMIT_PS),$(1)); \
	if [ ! -f $$result ]; then echo "check interface/$(2): FAIL no result, see $(TOP_VIEWS_LOGS)/views_$(1)_*.log"; failed=1; \
	else cat $$result; if grep -q ': FAIL' $$result || [ $$(grep -c ': PASS' $$result) -ne 6 ]; then failed=1; fi; fi

top_views_libs = $(TOP_VIEWS_PIPE_DIR)/oam_pipe_$(1).lib $(TOP_VIEWS_PLL_LIB_$(1))

top-views-check:
	@mkdir -p $(TOP_VIEWS_CHECKS) $(TOP_VIEWS_LOGS); failed=0; \
	$(call views_present,$(TOP_VIEWS_ALL) $(PIPE_VIEWS_ALL)); \
	$(call views_abstract_check,$(TOP_VIEWS_LIBS),$(TOP_VIEWS_DIR)/oam_stamper.lef,$(TOP_VIEWS_DIR)/oam_stamper.v,$(TOP_VIEWS_DEF),oam_stamper,^(in|out)[0-9]+_); \
	$(call views_abstract_check,$(PIPE_VIEWS_LIBS),$(PIPE_VIEWS_LEF),$(PIPE_VIEWS_NETLIST),$(PIPE_VIEWS_DEF),oam_pipe,^(in|out)_); \
	$(PYTHON_EXE) scripts/views_gds.py --gds $(TOP_VIEWS_GDS) --cell oam_stamper --def $(TOP_VIEWS_DEF) || failed=1; \
	tclsh scripts/views_sdc_plain.tcl $(TOP_VIEWS_DIR) $(TOP_VIEWS_SDCS) $(TOP_VIEWS_INTERFACE) $(wildcard $(TOP_VIEWS_HELPER_COPIES)) || failed=1; \
	tclsh scripts/views_sdc_plain.tcl $(PIPE_VIEWS_DIR) $(PIPE_VIEWS_SDCS) $(wildcard $(PIPE_VIEWS_HELPER_COPIES)) || failed=1; \
	$(foreach corner,$(TOP_VIEWS_CORNERS),$(foreach mode,$(TOP_VIEWS_MODES),\
		$(call views_timing_session,top/$(mode)/$(corner),$(corner),oam_stamper,$(TOP_VIEWS_DIR)/oam_stamper.v,\
			$(TOP_VIEWS_DIR)/oam_stamper_$(corner).spef,$(call top_views_libs,$(corner)),$(TOP_VIEWS_DIR)/oam_stamper_$(corner).$(mode).sdc,\
			VIEW_SLACKS=$(TOP_VIEWS_WORK)/oam_stamper_$(corner).$(mode).slacks,3);)) \
	$(call views_timing_session,top/interface/SS,SS,oam_stamper,$(TOP_VIEWS_DIR)/oam_stamper.v,$(TOP_VIEWS_DIR)/oam_stamper_SS.spef,\
		$(call top_views_libs,SS),$(TOP_VIEWS_INTERFACE),VIEW_TIMED_PORTS='$(TOP_VIEWS_PACKET_PORTS)',3); \
	$(foreach corner,$(TOP_VIEWS_CORNERS),$(foreach mode,$(TOP_VIEWS_MODES),\
		$(call views_timing_session,pipe/$(mode)/$(corner),$(corner),oam_pipe,$(PIPE_VIEWS_NETLIST),\
			$(PIPE_VIEWS_DIR)/oam_pipe_$(corner).spef,,$(PIPE_VIEWS_DIR)/oam_pipe_$(corner).$(mode).sdc,\
			VIEW_SLACKS=$(PIPE_VIEWS_WORK)/oam_pipe_$(corner).$(mode).slacks,3);)) \
	$(foreach corner,SS FF,$(call views_interface_check,interface_$(corner),$(corner),$(TOP_VIEWS_INTERFACE));) \
	test $$failed -eq 0

# Each check must fail on its bad input and name the fault:
# - a timing model that lacks one port (out2_err)
# - an SDC that sources the sign-off helper and calls at_mean_arrival
# - an SDC that names a port that the netlist lacks
# - a plain SDC with the port budgets but not the clock arrivals they count from
# - an interface SDC with the specification's budgets against core_clk_out at its pin,
#   which leaves nothing for the phase of core_clk_out
# - an empty file as a view and as the GDS
VIEWS_BAD_LIB := tests/cases/views_missing_port.lib
VIEWS_BAD_HELPER_SDC := tests/cases/views_sourced_helper.sdc
VIEWS_BAD_NAME_SDC := tests/cases/views_unmatched_name.sdc
VIEWS_BAD_LATENCY_SDC := tests/cases/views_latency_left_out.func.sdc
VIEWS_BAD_INTERFACE_SDC := tests/cases/views_interface_pin_budgets.sdc
VIEWS_BAD_EMPTY := tests/cases/views_empty.gds
TOP_VIEWS_BAD := $(TOP_VIEWS_CHECKS)/bad
views_bad_log = $(TOP_VIEWS_LOGS)/views_bad_$(1).log

# $(call views_must_fail,NAME,COMMANDS,PATTERN): the commands must fail and print a line
# that matches the pattern
views_must_fail = if ( failed=0; $(2); test $$failed -eq 0 ) > $(call views_bad_log,$(1)) 2>&1; then \
		cat $(call views_bad_log,$(1)); echo "bad input $(1): the check passed"; exit 1; fi; \
	cat $(call views_bad_log,$(1)); \
	grep -Eq '$(strip $(3))' $(call views_bad_log,$(1)) || { echo "bad input $(1): no line matches '$(strip $(3))'"; exit 1; }

top-views-bad-input:
	@mkdir -p $(TOP_VIEWS_BAD) $(TOP_VIEWS_LOGS)
	@$(call views_must_fail,liberty,\
		$(call views_abstract_check,$(VIEWS_BAD_LIB),$(TOP_VIEWS_DIR)/oam_stamper.lef,$(TOP_VIEWS_DIR)/oam_stamper.v,$(TOP_VIEWS_DEF),oam_stamper,^(in|out)[0-9]+_),\
		^check liberty $(VIEWS_BAD_LIB): FAIL 1 ports missing: out2_err$$)
	@$(call views_must_fail,helper,\
		tclsh scripts/views_sdc_plain.tcl tests/cases $(VIEWS_BAD_HELPER_SDC) || failed=1,\
		^check sdc $(VIEWS_BAD_HELPER_SDC): FAIL .*sources /opt/signoff/sdc.tcl. outside the hand-off)
	@$(call views_must_fail,names,\
		$(call views_timing_session,bad/names,SS,oam_stamper,$(TOP_VIEWS_DIR)/oam_stamper.v,$(TOP_VIEWS_DIR)/oam_stamper_SS.spef,\
			$(call top_views_libs,SS),$(VIEWS_BAD_NAME_SDC),,3),\
		^check names bad/names: FAIL .*port .reg_address. not found)
	@$(call views_must_fail,latency,\
		$(call views_timing_session,bad/latency,SS,oam_stamper,$(TOP_VIEWS_DIR)/oam_stamper.v,$(TOP_VIEWS_DIR)/oam_stamper_SS.spef,\
			$(call top_views_libs,SS),$(VIEWS_BAD_LATENCY_SDC),VIEW_SLACKS=$(TOP_VIEWS_WORK)/oam_stamper_SS.func.slacks,3),\
		^check slacks bad/latency: FAIL)
	@$(call views_must_fail,interface,$(call views_interface_check,bad_interface_SS,SS,$(VIEWS_BAD_INTERFACE_SDC)),\
		^check interface/input_setup/SS: FAIL .* [-+]0\.0 ps budget)
	@$(call views_must_fail,empty,$(call views_present,$(VIEWS_BAD_EMPTY)),^check file $(VIEWS_BAD_EMPTY): FAIL missing or empty)
	@$(call views_must_fail,gds,\
		$(PYTHON_EXE) scripts/views_gds.py --gds $(VIEWS_BAD_EMPTY) --cell oam_stamper --def $(TOP_VIEWS_DEF) || failed=1,\
		^check gds $(VIEWS_BAD_EMPTY): FAIL unreadable)
	@echo "the views checks failed on every bad input"
