# synthesis and equivalence
FLOW_HOME ?= /opt/orfs/flow
SYNTH_BUILD = $(GRADE_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_BUILD)/mfp.v
PLACED_NETLIST = $(GRADE_BUILD)/flow/place/mfp_placed.v
LANES ?= default
EQ_WALL_S ?= 3600
# the synthesis stages, which guide the equivalence tool's search from the RTL to the level's netlist
EQ_HINTS = 'in/stages'

# rtl in the order of the design description, else of the folder
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(GRADE_DESIGN)"))["files"] \
	if f.startswith(("rtl/", "build/status/src/rtl/", "build/resetflag/src/rtl/"))))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
MACRO_LIB = $(ASAP7_LIB)/fakeregfile_128x64.lib
comma := ,
EQ_LIBS = $(subst ' ','$(comma) ',$(foreach lib,$(SLOW_LIBS) $(MACRO_LIB),'$(lib)'))

.PHONY: synth equiv equiv-placed

synth: $(SYNTH_NETLIST)

# the script and constraints of the level: a patched level synthesizes its copy with an unchanged copy of the script,
# which reads the constraints beside it
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_CONSTRAINTS ?= $(wildcard constraints/*.sdc)

# redone when the content of an input changes, not its date
$(SYNTH_BUILD)/inputs.sha256: STAGE_INPUTS = $(RTL_FILES) $(wildcard $(GRADE_DESIGN)) $(SYNTH_CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk

$(SYNTH_BUILD)/inputs.sha256: STAGE_SETTINGS = LANES=$(LANES)

ifeq ($(SYNTH_SOURCE),)
$(SYNTH_NETLIST): $(SYNTH_BUILD)/inputs.sha256
	mkdir -p $(SYNTH_BUILD)
	rm -rf $(SYNTH_BUILD)/stages
	gatesyn $(SYNTH_SCRIPT) $(SYNTH_BUILD) $(LANES) $(RTL_FILES) > $(SYNTH_BUILD)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_BUILD)/synth.log; exit 1; }
	grep -h "FLOW-040\|ERROR" $(SYNTH_BUILD)/synth.log
else
# a level built on another level's layout takes that level's netlist and stages as they are
$(SYNTH_NETLIST): $(SYNTH_SOURCE)/mfp.v
	rm -rf $(SYNTH_BUILD)
	mkdir -p $(SYNTH_BUILD)
	cp -r $(SYNTH_SOURCE)/stages $(SYNTH_BUILD)/stages
	cp $(SYNTH_SOURCE)/mfp.v $@
endif

# eqcheck refuses links and inputs in its own folder: it runs in the real folder, inputs one below
EQ_SYNTH = $(realpath $(SYNTH_BUILD))/eq_synth
EQ_PLACED = $(realpath $(SYNTH_BUILD))/eq_placed

define eq_reference
	rm -rf $(1) && mkdir -p $(1)/in
	cp -r $(SYNTH_BUILD)/stages $(1)/in/stages
	gatesyn ref --top mfp $(foreach lib,$(SLOW_LIBS) $(MACRO_LIB),--lib $(lib)) $(2) \
	  -o $(1)/in/ref.v --findings $(1)/in/ref.found $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
endef

# an x that the rtl leaves open may take any value in the netlist
define eq_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/mfp.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'mfp'" \
	  "verilog_design2_top: 'mfp'" \
	  "liberty_files: [$(EQ_LIBS)]" \
	  "mode: replace" \
	  "golden_x: $$(grep -Eq '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.found && echo dont_care || echo free)" \
	  "coarse_cells: true" \
	  "clock: ['vclk', 'ring_clk']" \
	  "control_rule: off" \
	  $(if $(EQ_HINTS),"hints: [$(EQ_HINTS)]") \
	  "threads: 4" \
	  "budget_wall_s: $(EQ_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  $(2) > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml
endef

equiv: $(SYNTH_NETLIST)
	$(call eq_reference,$(EQ_SYNTH))
	cp $(SYNTH_NETLIST) $(EQ_SYNTH)/in/mfp.v
	$(call eq_job,$(EQ_SYNTH))

# the chains are not part of the function: scan_en is held off and scan_out leaves both designs
SCAN_OUT_STRIP = python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  head = re.search(r"module\s+mfp\s*\(([^;]*?)\);", text); \
	  ports = ", ".join(p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"); \
	  text = text[:head.start(1)] + ports + text[head.end(1):]; \
	  text = re.sub(r"\boutput(\s*\[11:0\]\s*scan_out\s*;)", r"wire\1", text, count=1); \
	  open(sys.argv[2], "w").write(text)'

define eq_scan_netlist
	$(call eq_reference,$(2),--remove-port scan_out)
	$(SCAN_OUT_STRIP) $(1) $(2)/in/mfp.v
	$(call eq_job,$(2),"constants: {scan_en: 0}" "ignored_cells: ['TAPCELL_ASAP7_75t_R']")
endef

# the same against the level's synthesized netlist in place of the RTL
define eq_scan_synth
	$(call eq_reference,$(2),--remove-port scan_out)
	$(SCAN_OUT_STRIP) $(SYNTH_NETLIST) $(2)/in/ref.v
	$(SCAN_OUT_STRIP) $(1) $(2)/in/mfp.v
	$(call eq_job,$(2),"constants: {scan_en: 0}" "ignored_cells: ['TAPCELL_ASAP7_75t_R']")
endef

equiv-placed: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call eq_scan_netlist,$(PLACED_NETLIST),$(EQ_PLACED))

# an ECO'd netlist against the level's RTL. The synthesis stages lead from the RTL to the level's own netlist,
# which the ECO'd netlist follows only in the patched cones (the rest is release 1.0's synthesis): with them as
# hints the search ended undecided after 8 minutes, without them the proof took 15 seconds
EQ_ECO = $(realpath $(SYNTH_BUILD))/eq_eco
.PHONY: equiv-eco equiv-eco-negative
equiv-eco: EQ_HINTS =
equiv-eco: eco $(SYNTH_NETLIST)
	$(call eq_scan_netlist,$(ECO_NETLIST),$(EQ_ECO))

# the same proof must fail on a copy of the ECO'd netlist with one gate of the change altered (for release 1.3
# tests/cases/eco_order_error_gate.sed, one gate of the order error's clear); any exit but 0 is a failure of the proof
EQ_ECO_NEGATIVE_CASE ?= eco_order_error_gate
EQ_ECO_NEGATIVE = $(realpath $(SYNTH_BUILD))/eq_eco_negative
define eq_eco_negative
	rm -rf $(1) && mkdir -p $(1)
	sed -f tests/cases/$(EQ_ECO_NEGATIVE_CASE).sed $(ECO_NETLIST) > $(1)/edited.v
	@if cmp -s $(ECO_NETLIST) $(1)/edited.v; then echo "the edit changed nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory $(2) ECO_NETLIST=$(1)/edited.v \
	    EQ_ECO=$(1)/job EQ_ECO_SYNTH=$(1)/job > $(1)/make.log 2>&1; then \
	  echo "the equivalence proof passed an edited ECO netlist"; exit 1; fi
	@grep -m 1 "Verdict: \(NOT.EQUIVALENT\|INCONCLUSIVE\)" $(1)/make.log $(1)/job/eqcheck.log \
	  || { echo "the proof failed without a verdict"; tail -n 20 $(1)/make.log; exit 1; }
	@echo "$(EQ_ECO_NEGATIVE_CASE): failed as expected"
endef

equiv-eco-negative: EQ_HINTS =
equiv-eco-negative: eco $(SYNTH_NETLIST)
	$(call eq_eco_negative,$(EQ_ECO_NEGATIVE),equiv-eco-run)

# the proof alone, on the netlist and folder given
.PHONY: equiv-eco-run
equiv-eco-run: EQ_HINTS =
equiv-eco-run:
	$(call eq_scan_netlist,$(ECO_NETLIST),$(EQ_ECO))

# the ECO'd netlist against the level's synthesized netlist, and the same failing case against it
EQ_ECO_SYNTH = $(realpath $(SYNTH_BUILD))/eq_eco_synth
EQ_ECO_SYNTH_NEGATIVE = $(realpath $(SYNTH_BUILD))/eq_eco_synth_negative
.PHONY: equiv-eco-synth equiv-eco-synth-run equiv-eco-synth-negative
equiv-eco-synth: eco $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory equiv-eco-synth-run
equiv-eco-synth-run: EQ_HINTS =
equiv-eco-synth-run:
	$(call eq_scan_synth,$(ECO_NETLIST),$(EQ_ECO_SYNTH))
equiv-eco-synth-negative: EQ_HINTS =
equiv-eco-synth-negative: eco $(SYNTH_NETLIST)
	$(call eq_eco_negative,$(EQ_ECO_SYNTH_NEGATIVE),equiv-eco-synth-run)
