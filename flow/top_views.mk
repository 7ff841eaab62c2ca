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
TOP_VIEWS_PLL_LIB_SS := views/oam_pll_ss.lib
TOP_VIEWS_PLL_LIB_TT := views/oam_pll_tt.lib
TOP_VIEWS_PLL_LIB_FF := views/oam_pll_ff.lib

TOP_VIEWS_LIBS := $(foreach corner,$(TOP_VIEWS_CORNERS),$(TOP_VIEWS_DIR)/oam_stamper_$(corner).lib)
TOP_VIEWS_FILES := $(TOP_VIEWS_LIBS) $(foreach corner,$(TOP_VIEWS_CORNERS),$(TOP_VIEWS_DIR)/oam_stamper_$(corner).spef) \
	$(addprefix $(TOP_VIEWS_DIR)/oam_stamper,.lef .v .func.sdc .shift.sdc)

.PHONY: top-views top-views-check top-views-bad-input pipe-handoff-extra
top-views: $(TOP_VIEWS_FILES)

# timing model and parasitics, one corner a session
# The slow session also writes the abstract, the netlist and both modes' constraints.
define top_view
$(TOP_VIEWS_DIR)/oam_stamper_$(1).lib: $(TOP_VIEWS_DB) $(TOP_VIEWS_PIPE_DIR)/oam_pipe_$(1).lib $(TOP_VIEWS_PLL_LIB_$(1)) \
		$(call stamp,top-views,flow/oam_stamper/handoff.tcl $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_COMMON))
	mkdir -p $(TOP_VIEWS_DIR) $(TOP_VIEWS_WORK) $(TOP_VIEWS_LOGS)
	VIEW_CORNER=$(1) STAGE_DB_IN=$$< PIPE_LIB=$(TOP_VIEWS_PIPE_DIR)/oam_pipe_$(1).lib PLL_LIB=$(TOP_VIEWS_PLL_LIB_$(1)) \
	TOP_SDC=$(TOP_SDC_FUNC) VIEW_SDC=$(TOP_VIEWS_WORK)/views_$(1).sdc VIEW_SPEF=$(TOP_VIEWS_DIR)/oam_stamper_$(1).spef VIEW_LIB=$$@ \
	TOP_SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	$(if $(filter SS,$(1)),VIEW_LEF=$(TOP_VIEWS_WORK)/oam_stamper_abstract.lef VIEW_NETLIST=$(TOP_VIEWS_DIR)/oam_stamper.v \
		TOP_SHIFT_SDC=$(TOP_SDC_SHIFT) VIEW_FUNC_SDC=$(TOP_VIEWS_DIR)/oam_stamper.func.sdc \
		VIEW_SHIFT_SDC=$(TOP_VIEWS_DIR)/oam_stamper.shift.sdc) \
	$$(call layout,flow/oam_stamper/handoff.tcl,$(TOP_VIEWS_LOGS)/views_$(1).log)
$(TOP_VIEWS_DIR)/oam_stamper_$(1).spef: $(TOP_VIEWS_DIR)/oam_stamper_$(1).lib ;
endef
$(foreach corner,$(TOP_VIEWS_CORNERS),$(eval $(call top_view,$(corner))))
$(addprefix $(TOP_VIEWS_DIR)/oam_stamper,.v .func.sdc .shift.sdc): $(TOP_VIEWS_DIR)/oam_stamper_SS.lib ;

# Each pin takes the metal of its own net that the abstract had made an obstruction, and
# the vias near the edges join the obstructions, as for the partition.
$(TOP_VIEWS_DIR)/oam_stamper.lef: $(TOP_VIEWS_DIR)/oam_stamper_SS.lib $(TOP_VIEWS_GDS) $(call stamp,top-views-lef,flow/oam_pipe/abstract_pins.py)
	$(PYTHON_EXE) flow/oam_pipe/abstract_pins.py $(TOP_VIEWS_WORK)/oam_stamper_abstract.lef $@ --cell oam_stamper \
		--gds $(TOP_VIEWS_GDS) > $(TOP_VIEWS_LOGS)/views_lef.log 2>&1 || { cat $(TOP_VIEWS_LOGS)/views_lef.log; exit 1; }
	cat $(TOP_VIEWS_LOGS)/views_lef.log

# views of the partition that its own hand-off rules leave out
PIPE_VIEWS_DIR ?= $(PIPE)/views
PIPE_VIEWS_LOGS ?= $(PIPE_LOGS)
PIPE_VIEWS_DB ?= $(PIPE)/final.odb
PIPE_VIEWS_EXTRA := $(foreach corner,$(TOP_VIEWS_CORNERS),$(PIPE_VIEWS_DIR)/oam_pipe_$(corner).spef) \
	$(addprefix $(PIPE_VIEWS_DIR)/oam_pipe,.func.sdc .shift.sdc)
pipe-handoff-extra: $(PIPE_VIEWS_EXTRA)

define pipe_spef
$(PIPE_VIEWS_DIR)/oam_pipe_$(1).spef: $(PIPE_VIEWS_DB) $(call stamp,pipe-views-spef,flow/oam_pipe/spef.tcl $(PIPE_COMMON))
	mkdir -p $(PIPE_VIEWS_DIR) $(PIPE_VIEWS_LOGS)
	VIEW_CORNER=$(1) STAGE_DB_IN=$$< VIEW_SPEF=$$@ \
	$$(call layout,flow/oam_pipe/spef.tcl,$(PIPE_VIEWS_LOGS)/views_spef_$(1).log)
endef
$(foreach corner,$(TOP_VIEWS_CORNERS),$(eval $(call pipe_spef,$(corner))))

$(PIPE_VIEWS_DIR)/oam_pipe.%.sdc: constraints/oam_pipe.%.sdc
	mkdir -p $(PIPE_VIEWS_DIR)
	cp $< $@

# checks of the views
# Port bits of the top module in a netlist, one a line.
top_views_ports = awk '/^module oam_stamper[ (]/ { inside = 1 } \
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

# Cell oam_stamper of a Liberty file must hold every port bit, and each packet port bit
# must have a timing group, on its pin or on its bus. A bus stands for all bits of its type
# only where it has no pin groups of its own.
top_views_liberty = awk -v ports=$(2) -v file=$(1) 'BEGIN { while ((getline name < ports) > 0) wanted[name] = 1 } \
	{ text = $$0; gsub(/\/\*.*\*\//, "", text); opens = gsub(/\{/, "{", text); closes = gsub(/\}/, "}", text); \
	  if (opens && match(text, /^[ \t]*[A-Za-z_]+[ \t]*\(/)) { \
		kind = substr(text, RSTART, RLENGTH); gsub(/[ \t(]/, "", kind); \
		arg = substr(text, RSTART + RLENGTH); sub(/\).*/, "", arg); gsub(/[" \t]/, "", arg); \
		depth++; group[depth] = kind; label[depth] = arg; \
		if (kind == "cell") incell = (arg == "oam_stamper"); \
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
		else if (name ~ /^(in|out)[0-9]+_/ && !arcs[name]) { untimed++; if (untimed <= 5) bare = bare " " name } } \
	  if (!found) { print "check liberty " file ": FAIL no cell oam_stamper"; exit 1 } \
	  if (lost) print "check liberty " file ": FAIL " lost " ports missing:" missing; \
	  if (untimed) print "check liberty " file ": FAIL " untimed " packet ports without a timing arc:" bare; \
	  if (lost || untimed) exit 1; \
	  timed = 0; for (name in arcs) timed += arcs[name]; \
	  print "check liberty " file ": PASS " length(wanted) " ports, " timed " timing groups on pins" }' $(1)

# MACRO oam_stamper of a LEF file must have the die's size from the DEF and every port bit.
top_views_lef = awk -v ports=$(2) -v def=$(3) -v file=$(1) 'BEGIN { while ((getline name < ports) > 0) wanted[name] = 1; \
		while ((getline line < def) > 0) { \
			if (line ~ /^UNITS DISTANCE MICRONS/) { split(line, field, " "); unit = field[4] } \
			if (line ~ /^DIEAREA/) { split(line, field, " "); width = (field[7] - field[3]) / unit; height = (field[8] - field[4]) / unit; break } } \
		if (!unit || !width) { print "check lef " file ": FAIL no die area in " def; broken = 1; exit 1 } } \
	$$1 == "MACRO" { inside = ($$2 == "oam_stamper"); if (inside) found = 1 } \
	inside && $$1 == "SIZE" { size_x = $$2; size_y = $$4; sized = 1 } \
	inside && $$1 == "PIN" { present[$$2] = 1 } \
	inside && $$1 == "END" && $$2 == "oam_stamper" { inside = 0 } \
	END { if (broken) exit 1; \
	  if (!found) { print "check lef " file ": FAIL no MACRO oam_stamper"; exit 1 } \
	  failed = 0; \
	  if (!sized || (size_x - width) ^ 2 > 1e-6 || (size_y - height) ^ 2 > 1e-6) { \
		print "check lef " file ": FAIL SIZE " size_x " BY " size_y " against the die " width " BY " height; failed = 1 } \
	  lost = 0; missing = ""; for (name in wanted) if (!(name in present)) { lost++; if (lost <= 5) missing = missing " " name } \
	  if (lost) { print "check lef " file ": FAIL " lost " ports missing:" missing; failed = 1 } \
	  if (failed) exit 1; \
	  print "check lef " file ": PASS SIZE " size_x " BY " size_y ", " length(wanted) " ports" }' $(1)

# $(call top_views_check,LIBERTY FILES,LEF,NETLIST,DEF): every file is checked, then any
# failure fails the call
top_views_check = ports=$$(mktemp); \
	if ! $(call top_views_ports,$(3)) > $$ports || [ ! -s $$ports ]; then \
		echo "check ports: FAIL no module oam_stamper read from $(3)"; rm -f $$ports; exit 1; fi; \
	failed=0; \
	for liberty in $(1); do $(call top_views_liberty,$$liberty,$$ports) || failed=1; done; \
	$(call top_views_lef,$(2),$$ports,$(4)) || failed=1; \
	rm -f $$ports; test $$failed -eq 0

top-views-check: $(TOP_VIEWS_LIBS) $(TOP_VIEWS_DIR)/oam_stamper.lef
	@$(call top_views_check,$(TOP_VIEWS_LIBS),$(TOP_VIEWS_DIR)/oam_stamper.lef,$(TOP_VIEWS_NETLIST),$(TOP_VIEWS_DEF))

# The check must fail on a model that lacks one port (out2_err) and name that port.
TOP_VIEWS_BAD_LIB := tests/cases/views_missing_port.lib
top-views-bad-input: $(TOP_VIEWS_DIR)/oam_stamper.lef
	@if ( $(call top_views_check,$(TOP_VIEWS_BAD_LIB),$(TOP_VIEWS_DIR)/oam_stamper.lef,$(TOP_VIEWS_NETLIST),$(TOP_VIEWS_DEF)) ) \
		> $(TOP_VIEWS_LOGS)/views_bad_input.log 2>&1; then cat $(TOP_VIEWS_LOGS)/views_bad_input.log; exit 1; fi
	cat $(TOP_VIEWS_LOGS)/views_bad_input.log
	grep -q '^check liberty $(TOP_VIEWS_BAD_LIB): FAIL 1 ports missing: out2_err$$' $(TOP_VIEWS_LOGS)/views_bad_input.log
	@echo "the views check failed on its bad input"
