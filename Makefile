include tools/tools.mk
include tools/flow.mk
include tools/sim.mk

FLOW_BUILD = build/flow
FLOW_THREADS = 8
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/mfp/base
NETLIST = build/synth/mfp.v
SDC = constraints/mfp.sdc

REGFILE_LEF = build/macros/fakeregfile_128x64.lef
REGFILE_LIB = build/macros/fakeregfile_128x64.lib
FLOORPLAN_INPUTS = Makefile tools/flow.mk flow/config.mk $(NETLIST) $(REGFILE_LEF) $(wildcard constraints/*.sdc) \
	flow/outline.tcl flow/scan_replace.tcl flow/macro_place.tcl flow/pdn.tcl flow/check_stage.tcl
PLACE_INPUTS = $(FLOW_BUILD)/floorplan/inputs.sha256 \
	flow/pin_place.tcl flow/scan_stitch.tcl flow/write_placed.tcl flow/report_place.tcl

.PHONY: floorplan place check-floorplan check-floorplan-negative early image FORCE

FORCE:

# stages are redone when the content of their inputs changes
%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAGE_INPUTS); echo "settings: $(STAGE_SETTINGS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/floorplan/inputs.sha256: STAGE_INPUTS = $(FLOORPLAN_INPUTS)
$(FLOW_BUILD)/floorplan/inputs.sha256: | $(NETLIST) $(REGFILE_LEF)
$(FLOW_BUILD)/place/inputs.sha256: STAGE_INPUTS = $(PLACE_INPUTS)
$(FLOW_BUILD)/place/inputs.sha256: $(FLOW_BUILD)/floorplan/inputs.sha256

floorplan: $(FLOW_BUILD)/floorplan/mfp_floorplan.odb

# the register file's abstract, corrected at the pins, for the layout and sign-off
$(REGFILE_LEF): scripts/regfile_lef.py $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
	mkdir -p $(@D)
	python3 $^ $@

# its Liberty for sign-off, with the requirements' power in place of the placeholder energy tables
$(REGFILE_LIB): scripts/regfile_lib.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
	mkdir -p $(@D)
	python3 $^ $@

# the scan swap makes the flops anew, and constraints written after it would lose the
# exceptions on their pins, so the later steps read the project's own file
$(FLOW_BUILD)/floorplan/mfp_floorplan.odb: $(FLOW_BUILD)/floorplan/inputs.sha256
	mkdir -p $(FLOW_RESULTS)
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(SDC))" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-2_1_floorplan
	echo "source $(abspath $(SDC))" > $(FLOW_RESULTS)/2_1_floorplan.sdc
	$(FLOW_MAKE) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	MFP_CHECK_DB=2_floorplan.odb $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/check_stage.tcl RUN_LOG_NAME_STEM=2_5_check
	MFP_VIEWS=2_floorplan $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/write_placed.tcl RUN_LOG_NAME_STEM=2_6_views
	cp $(FLOW_RESULTS)/2_floorplan.def $(@D)/mfp_floorplan.def
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

place: $(FLOW_BUILD)/place/mfp_placed.def

$(FLOW_BUILD)/place/mfp_placed.def: $(FLOW_BUILD)/place/inputs.sha256 $(FLOW_BUILD)/floorplan/mfp_floorplan.odb
	$(FLOW_MAKE) do-place
	MFP_CHECK_DB=3_place.odb $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/check_stage.tcl RUN_LOG_NAME_STEM=3_6_check
	MFP_VIEWS=3_place $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/write_placed.tcl RUN_LOG_NAME_STEM=3_7_views
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_8_report
	cp $(FLOW_RESULTS)/3_place.odb $(@D)/mfp_placed.odb
	cp $(FLOW_RESULTS)/3_place.v $(@D)/mfp_placed.v
	cp $(FLOW_RESULTS)/3_2_place_iop.tcl $(@D)/mfp_pins.tcl
	cp $(FLOW_RESULTS)/3_place.def $@

# clock tree, routing and finishing; each stage keeps its database, DEF and netlist
CTS_INPUTS = $(FLOW_BUILD)/place/inputs.sha256 flow/route.mk flow/cts_pre.tcl flow/cts_post.tcl flow/report_stage.tcl
GRT_INPUTS = $(FLOW_BUILD)/cts/inputs.sha256
ROUTE_INPUTS = $(FLOW_BUILD)/grt/inputs.sha256
FINAL_INPUTS = $(FLOW_BUILD)/route/inputs.sha256 flow/final_pre.tcl

$(FLOW_BUILD)/cts/inputs.sha256: STAGE_INPUTS = $(CTS_INPUTS)
$(FLOW_BUILD)/cts/inputs.sha256: $(FLOW_BUILD)/place/inputs.sha256
$(FLOW_BUILD)/grt/inputs.sha256: STAGE_INPUTS = $(GRT_INPUTS)
$(FLOW_BUILD)/grt/inputs.sha256: $(FLOW_BUILD)/cts/inputs.sha256
$(FLOW_BUILD)/route/inputs.sha256: STAGE_INPUTS = $(ROUTE_INPUTS)
$(FLOW_BUILD)/route/inputs.sha256: $(FLOW_BUILD)/grt/inputs.sha256
$(FLOW_BUILD)/final/inputs.sha256: STAGE_INPUTS = $(FINAL_INPUTS)
$(FLOW_BUILD)/final/inputs.sha256: $(FLOW_BUILD)/route/inputs.sha256

# later stages read the project's constraints with the tree marked built, not a copy written by the timer
SDC_BUILT = { echo "set ::clock_tree_built 1"; echo "source $(abspath $(SDC))"; }

# stage views: DEF and netlist, and a timing report at both corners
define stage_views
	MFP_VIEWS=$(1) $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/write_placed.tcl RUN_LOG_NAME_STEM=$(1)_views
	MFP_REPORT_DB=$(1) $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=$(1)_report
endef

.PHONY: cts grt route final
cts: $(FLOW_BUILD)/cts/mfp_cts.def
grt: $(FLOW_BUILD)/grt/mfp_grt.def
route: $(FLOW_BUILD)/route/mfp_routed.def
final: $(FLOW_BUILD)/final/mfp.gds

$(FLOW_BUILD)/cts/mfp_cts.def: $(FLOW_BUILD)/cts/inputs.sha256 $(FLOW_BUILD)/place/mfp_placed.def
	$(FLOW_MAKE) do-cts
	$(SDC_BUILT) > $(FLOW_RESULTS)/4_cts.sdc
	$(call stage_views,4_cts)
	cp $(FLOW_RESULTS)/4_cts.odb $(@D)/mfp_cts.odb
	cp $(FLOW_RESULTS)/4_cts.v $(@D)/mfp_cts.v
	cp $(FLOW_RESULTS)/4_cts.def $@

$(FLOW_BUILD)/grt/mfp_grt.def: $(FLOW_BUILD)/grt/inputs.sha256 $(FLOW_BUILD)/cts/mfp_cts.def
	$(FLOW_MAKE) do-grt
	$(SDC_BUILT) > $(FLOW_RESULTS)/5_1_grt.sdc
	$(call stage_views,5_1_grt)
	cp $(FLOW_RESULTS)/5_1_grt.odb $(@D)/mfp_grt.odb
	cp $(FLOW_RESULTS)/5_1_grt.def $@

$(FLOW_BUILD)/route/mfp_routed.def: $(FLOW_BUILD)/route/inputs.sha256 $(FLOW_BUILD)/grt/mfp_grt.def
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_views,5_route)
	cp $(FLOW_RESULTS)/5_route.odb $(@D)/mfp_routed.odb
	cp $(FLOW_RESULTS)/5_route.def $@

$(FLOW_BUILD)/final/mfp.gds: $(FLOW_BUILD)/final/inputs.sha256 $(FLOW_BUILD)/route/mfp_routed.def
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) do-gds
	mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v $(@D)/
	cp $(FLOW_RESULTS)/6_final.gds $@

check-floorplan: place
	MFP_FLOORPLAN_DEF=$(CURDIR)/$(FLOW_BUILD)/floorplan/mfp_floorplan.def \
	MFP_PLACED_DEF=$(CURDIR)/$(FLOW_BUILD)/place/mfp_placed.def \
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# the check must reject a macro turned to face east
check-floorplan-negative: place
	mkdir -p $(FLOW_BUILD)/check
	sed -f tests/cases/macro_facing_east.sed $(FLOW_BUILD)/place/mfp_placed.def > $(FLOW_BUILD)/check/macro_facing_east.def
	if MFP_FLOORPLAN_DEF=$(CURDIR)/$(FLOW_BUILD)/floorplan/mfp_floorplan.def \
	   MFP_PLACED_DEF=$(CURDIR)/$(FLOW_BUILD)/check/macro_facing_east.def \
	   $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_negative \
	   > $(FLOW_BUILD)/check/macro_facing_east.log 2>&1; then \
	  echo "the floorplan check passed a macro facing east"; exit 1; fi
	grep "orientation" $(FLOW_BUILD)/check/macro_facing_east.log

early: place $(REGFILE_LIB)
	signoff run signoff/mfp.toml --early $(FLOW_BUILD)/place/mfp_placed.def --out build/signoff/early

image: $(FLOW_BUILD)/place/mfp_placed.png $(FLOW_BUILD)/final/mfp_final.png

$(FLOW_BUILD)/place/mfp_placed.png: $(FLOW_BUILD)/place/mfp_placed.def flow/image.tcl
	MFP_IMAGE_DEF=$(CURDIR)/$< MFP_IMAGE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	$(FLOW_MAKE_OPENROAD) run RUN_SCRIPT=$(CURDIR)/flow/image.tcl RUN_LOG_NAME_STEM=image

$(FLOW_BUILD)/final/mfp_final.png: $(FLOW_BUILD)/final/mfp.gds flow/image.tcl
	MFP_IMAGE_DEF=$(CURDIR)/$(FLOW_BUILD)/final/6_final.def MFP_IMAGE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	$(FLOW_MAKE_OPENROAD) run RUN_SCRIPT=$(CURDIR)/flow/image.tcl RUN_LOG_NAME_STEM=image_final

# the project's own figures of a stage: utilization, scan balance, port-register skew and insertion delay
MEASURE_STAGES = floorplan place cts grt route final
.PHONY: $(addprefix measure-,$(MEASURE_STAGES)) measure-negative
measure-floorplan: floorplan
measure-place: place
measure-cts: cts
measure-grt: grt
measure-route: route
measure-final: final
$(addprefix measure-,$(MEASURE_STAGES)):
	scripts/measure.sh $(@:measure-%=%)

# each measurement must fail on its bad input
measure-negative: cts
	tests/cases/measure_negative.sh

# the routed layout through the whole sign-off and the project's own checks, outside CI;
# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=
FINAL_NETLIST = $(FLOW_BUILD)/final/6_final.v
SIGNOFF_STEPS = signoff-run scan-shift-final scan-shift-negative fourstate fourstate-negative fourstate-netlist-final \
	measure-final measure-negative
.PHONY: signoff signoff-run scan-shift-final fourstate-netlist-final
signoff-run: final $(REGFILE_LEF) $(REGFILE_LIB)
	signoff run signoff/mfp.toml --out build/signoff/full -j 8 $(SIGNOFF_ARGS)
scan-shift-final: final
	$(MAKE) --no-print-directory scan-shift NETLIST=$(FINAL_NETLIST)
fourstate-netlist-final: final
	$(MAKE) --no-print-directory fourstate-netlist NETLIST=$(FINAL_NETLIST)
signoff: final
	@mkdir -p build/signoff
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step > build/signoff/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "pass $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; \
	  fi; \
	  grep -E "^(SIGNOFF|PASS|FAIL|OPEN|ERROR|TARGET) |passed, [0-9]+ failed|failed as expected" build/signoff/$$step.log | tail -n 40; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# worst path into and out of each port group, on a sign-off run's own netlist, parasitics and constraints
PATHS_RUN ?= build/signoff/full
PATHS_BUILD = build/paths
.PHONY: port-paths
port-paths:
	mkdir -p $(PATHS_BUILD)
	for mode in func shift; do for corner in SS FF; do \
	  MFP_PATHS_RUN=$(PATHS_RUN) MFP_PATHS_MODE=$$mode MFP_PATHS_CORNER=$$corner MFP_PATHS_KIT=$(ASAP7_LIB) \
	  MFP_PATHS_REGFILE_LIB=$(REGFILE_LIB) MFP_PATHS_OUT=$(PATHS_BUILD) \
	  sta -no_splash -threads 4 -exit scripts/port_paths.tcl > $(PATHS_BUILD)/$${mode}_$$corner.log 2>&1 \
	  || { tail -n 5 $(PATHS_BUILD)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(PATHS_BUILD)/func_SS.txt $(PATHS_BUILD)/func_FF.txt

# unit benches of the datapath
.PHONY: unit function ci
unit:
	$(MAKE) -C tests/unit BUILD=$(CURDIR)/build/unit

# sign-off's function group on the RTL: lock, design, bench, coverage and mutants
FUNCTION_CHECKS = lock,design,bench,coverage,mutants
function: $(REGFILE_LEF) $(REGFILE_LIB)
	signoff run signoff/mfp.toml --only $(FUNCTION_CHECKS) --out build/signoff/function -j 8

# every check of a landing, in order; a failed step does not stop the others
CI_STEPS = unit function synth equiv place equiv-placed early check-floorplan check-floorplan-negative \
	measure-place scan-shift scan-shift-negative fourstate fourstate-negative fourstate-netlist
ci:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "pass $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; tail -n 30 build/ci/$$step.log; \
	  fi; \
	  grep -E "^(SIGNOFF|PASS|FAIL|OPEN) |passed, [0-9]+ failed|slack|utilization|scan chains" build/ci/$$step.log | tail -n 12; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the ECO on the routed database and the hand-off views
include eco/eco.mk
include views/views.mk
