# level: release 1.0 (mfp), the speed grade (mfp_fast), the compact outline (mfp_compact), the status
# clear ECO on release 1.0's layout (mfp_status), the spare cells on release 1.3's layout (mfp_spare) or the
# video reset flag made from them on release 1.4's layout (mfp_resetflag), each with its own design description
# and build folder
GRADE ?= mfp
grade_build = $(if $(filter mfp,$(1)),build,build/$(patsubst mfp_%,%,$(1)))
GRADE_BUILD = $(call grade_build,$(GRADE))
# the level's own outline, densities and pin placement (flow/levels/LEVEL.mk), read by the flow's settings
export MFP_LEVEL = $(GRADE)
LEVEL_SETTINGS = $(wildcard flow/levels/$(GRADE).mk)
# the constraints that the level's layout and sign-off read
CONSTRAINTS = constraints
ifeq ($(GRADE),mfp_status)
# release 1.0's layout with the status clear change, whose sources are patched copies (eco/status)
GRADE_DESIGN = designs/mfp_status.json
CONSTRAINTS = build/status/src/constraints
SIGNOFF_CONFIG = signoff/mfp_status_eco.toml
endif
ifeq ($(GRADE),mfp_spare)
# release 1.3 with spare cells: its sources, constraints and synthesized netlist are release 1.3's
GRADE_DESIGN = designs/mfp_status.json
CONSTRAINTS = build/status/src/constraints
SIGNOFF_CONFIG = signoff/mfp_spare_eco.toml
SYNTH_SOURCE = build/status/synth
endif
ifeq ($(GRADE),mfp_resetflag)
# release 1.4's layout with the video reset flag, made from its spares; its sources patch release 1.3's again
GRADE_DESIGN = designs/mfp_resetflag.json
CONSTRAINTS = build/resetflag/src/constraints
SIGNOFF_CONFIG = signoff/mfp_resetflag_eco.toml
endif
ifneq ($(filter mfp mfp_status mfp_spare mfp_resetflag,$(GRADE)),)
ifeq ($(GRADE),mfp)
GRADE_DESIGN = design.json
# release 1.0's pins stay where its released layout put them, as the pin order table lists them
RELEASE_PINS = build/flow/release_pins.tcl
export MFP_PINS = $(CURDIR)/$(RELEASE_PINS)
else
override MFP_PINS =
unexport MFP_PINS
endif
override MFP_PIN_ORDER =
unexport MFP_PIN_ORDER
override MFP_LAYOUT_SHIFT_RING_PORTS =
unexport MFP_LAYOUT_SHIFT_RING_PORTS
else
# the compact outline is release 1.0's design in a smaller outline
GRADE_DESIGN = $(if $(filter mfp_compact,$(GRADE)),design.json,designs/$(GRADE).json)
RELEASE_PINS = build/flow/place/mfp_pins.tcl
ifeq ($(GRADE),mfp_compact)
# its pins keep the edge and order that release 1.0's placement gave them, at positions of its own
export MFP_PIN_ORDER = $(CURDIR)/$(RELEASE_PINS)
override MFP_PINS =
unexport MFP_PINS
else
# a grade drops in for release 1.0, so its pins are placed where release 1.0's placement put them
export MFP_PINS = $(CURDIR)/$(RELEASE_PINS)
override MFP_PIN_ORDER =
unexport MFP_PIN_ORDER
endif
# the layout's constraints time the ring node's ports on vclk as well, for shift's hold
export MFP_LAYOUT_SHIFT_RING_PORTS = 1
endif
ifeq ($(wildcard $(GRADE_DESIGN)),)
$(error GRADE=$(GRADE) has no design description $(GRADE_DESIGN))
endif
SIGNOFF_CONFIG ?= signoff/$(GRADE).toml
SIGNOFF_BUILD = $(GRADE_BUILD)/signoff

# the constraints read the grade's vclk period, in ps, from the environment
export MFP_VCLK_PERIOD := $(shell python3 -c 'import json, sys; \
	print(*[round(1000 * clock["period_ns"]) for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "vclk"])' $(GRADE_DESIGN))
ifeq ($(MFP_VCLK_PERIOD),)
$(error $(GRADE_DESIGN) gives no vclk period)
endif

include tools/tools.mk
include tools/flow.mk
include tools/sim.mk

FLOW_BUILD = $(GRADE_BUILD)/flow
FLOW_THREADS ?= 8
SIGNOFF_JOBS ?= 8
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/mfp/base
NETLIST = $(SYNTH_NETLIST)
SDC = $(CONSTRAINTS)/mfp.sdc

REGFILE_LEF = build/macros/fakeregfile_128x64.lef
REGFILE_LIB = build/macros/fakeregfile_128x64.lib
FLOORPLAN_INPUTS = Makefile tools/flow.mk flow/config.mk $(LEVEL_SETTINGS) $(NETLIST) $(REGFILE_LEF) $(wildcard constraints/*.sdc) \
	flow/outline.tcl flow/scan_replace.tcl flow/macro_place.tcl flow/pdn.tcl flow/check_stage.tcl
PLACE_INPUTS = $(FLOW_BUILD)/floorplan/inputs.sha256 \
	flow/pin_place.tcl flow/scan_stitch.tcl flow/write_placed.tcl flow/report_place.tcl $(MFP_PINS) \
	$(if $(MFP_PIN_ORDER),flow/pin_order_place.tcl $(MFP_PIN_ORDER))

.PHONY: floorplan place check-floorplan check-floorplan-negative early image FORCE

FORCE:

# stages are redone when the content of their inputs changes
%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(STAGE_INPUTS); echo "settings: $(STAGE_SETTINGS)"; } > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(FLOW_BUILD)/floorplan/inputs.sha256: STAGE_INPUTS = $(FLOORPLAN_INPUTS)
$(FLOW_BUILD)/floorplan/inputs.sha256: STAGE_SETTINGS = MFP_VCLK_PERIOD=$(MFP_VCLK_PERIOD) MFP_LAYOUT_SHIFT_RING_PORTS=$(MFP_LAYOUT_SHIFT_RING_PORTS)
$(FLOW_BUILD)/floorplan/inputs.sha256: | $(NETLIST) $(REGFILE_LEF)
$(FLOW_BUILD)/place/inputs.sha256: STAGE_INPUTS = $(PLACE_INPUTS)
$(FLOW_BUILD)/place/inputs.sha256: $(FLOW_BUILD)/floorplan/inputs.sha256 $(RELEASE_PINS)

# release 1.0's placement, from the same checkout, gives a grade its pins and the compact outline its pin order
ifneq ($(GRADE),mfp)
$(RELEASE_PINS): FORCE
	$(MAKE) --no-print-directory GRADE=mfp place
else
$(RELEASE_PINS): doc/pin_order.rst scripts/release_pins.py
	@mkdir -p $(@D)
	python3 scripts/release_pins.py --table doc/pin_order.rst --output $@
endif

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
	cp $(if $(MFP_PINS),$(MFP_PINS),$(FLOW_RESULTS)/3_2_place_iop.tcl) $(@D)/mfp_pins.tcl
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

# each level is held to its own bounds: release 1.0 to the utilization its outline came from, the speed grade
# to release 1.0's core, the compact outline to its own core and utilization
FLOORPLAN_CHECK = MFP_GRADE=$(GRADE) $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl

check-floorplan: place
	MFP_FLOORPLAN_DEF=$(CURDIR)/$(FLOW_BUILD)/floorplan/mfp_floorplan.def \
	MFP_PLACED_DEF=$(CURDIR)/$(FLOW_BUILD)/place/mfp_placed.def \
	$(FLOORPLAN_CHECK) RUN_LOG_NAME_STEM=check_floorplan

# release 1.0's placed pins against the released pin order table, and a table with a pin left out
.PHONY: release-pins release-pins-negative
release-pins: place
	python3 scripts/pin_table.py --def $(FLOW_BUILD)/place/mfp_placed.def --level mfp --output $(FLOW_BUILD)/place/pin_order.rst
	diff doc/pin_order.rst $(FLOW_BUILD)/place/pin_order.rst

release-pins-negative:
	@mkdir -p build/check
	sed -f tests/cases/pin_order_short.sed doc/pin_order.rst > build/check/pin_order_short.rst
	@if python3 scripts/release_pins.py --table build/check/pin_order_short.rst --output build/check/pins_short.tcl; then \
	  echo "a table without ms_tdata[5] was read"; exit 1; fi

# each case edits one layout and must fail for its reason: a macro turned to face east,
# every x1 scan flop of the RVT library taken at x4, and a core one site narrow; a case
# named after a level checks the unedited layout against that level's bounds
FLOORPLAN_CASES = macro_facing_east:place:orientation scan_flops_upsized:floorplan:utilization
ifeq ($(GRADE),mfp_fast)
FLOORPLAN_CASES += core_site_short:floorplan:release.1.0
endif
ifeq ($(GRADE),mfp_compact)
FLOORPLAN_CASES += compact_core_site_short:floorplan:the.compact.outline mfp:none:within.2.point.of.56%
endif
check-floorplan-negative: place
	@mkdir -p $(FLOW_BUILD)/check
	@for case in $(FLOORPLAN_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; stage=$${rest%%:*}; reason=$${rest#*:}; level=$(GRADE); \
	  floorplan=$(CURDIR)/$(FLOW_BUILD)/floorplan/mfp_floorplan.def; placed=$(CURDIR)/$(FLOW_BUILD)/place/mfp_placed.def; \
	  edited=$(CURDIR)/$(FLOW_BUILD)/check/$$name.def; \
	  if [ $$stage = none ]; then level=$$name; \
	    if [ $$level = $(GRADE) ]; then echo "$$name: the case checks the level against its own bounds"; exit 1; fi; \
	  elif [ $$stage = floorplan ]; then sed -f tests/cases/$$name.sed $$floorplan > $$edited; source=$$floorplan; floorplan=$$edited; \
	  else sed -f tests/cases/$$name.sed $$placed > $$edited; source=$$placed; placed=$$edited; fi; \
	  if [ $$stage != none ] && cmp -s $$source $$edited; then echo "$$name: the edit changed nothing"; exit 1; fi; \
	  if MFP_FLOORPLAN_DEF=$$floorplan MFP_PLACED_DEF=$$placed MFP_GRADE=$$level \
	     $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_$$name \
	     > $(FLOW_BUILD)/check/$$name.log 2>&1; then \
	    echo "$$name: the floorplan check passed a bad layout"; exit 1; fi; \
	  if ! grep -m 3 "FAULT.*$$reason" $(FLOW_BUILD)/check/$$name.log; then \
	    echo "$$name: the floorplan check failed without its reason"; tail -n 20 $(FLOW_BUILD)/check/$$name.log; exit 1; fi; \
	  echo "$$name: failed as expected"; \
	done

early: place $(REGFILE_LIB)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place/mfp_placed.def --out $(SIGNOFF_BUILD)/early -j $(SIGNOFF_JOBS)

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
	MFP_GRADE=$(GRADE) MFP_BUILD=$(CURDIR)/$(GRADE_BUILD) scripts/measure.sh $(@:measure-%=%)

# the start figures of placement must fail on the floorplan check's bad starts, and on another level's bounds
MEASURE_PLACE_CASES = scan_flops_upsized:utilization_start
ifeq ($(GRADE),mfp_fast)
MEASURE_PLACE_CASES += core_site_short:core_size
endif
ifeq ($(GRADE),mfp_compact)
MEASURE_PLACE_CASES += compact_core_site_short:core_size mfp:utilization_start
endif
.PHONY: measure-place-negative
measure-place-negative: place
	@mkdir -p $(GRADE_BUILD)/measure/cases
	@for case in $(MEASURE_PLACE_CASES); do \
	  name=$${case%%:*}; target=$${case#*:}; out=$(CURDIR)/$(GRADE_BUILD)/measure/cases/$$name; level=$(GRADE); \
	  if [ -f tests/cases/$$name.sed ]; then \
	    sed -f tests/cases/$$name.sed $(FLOW_BUILD)/floorplan/mfp_floorplan.def > $$out.def; \
	    if cmp -s $(FLOW_BUILD)/floorplan/mfp_floorplan.def $$out.def; then echo "$$name: the edit changed nothing"; exit 1; fi; \
	  else \
	    level=$$name; cp $(FLOW_BUILD)/floorplan/mfp_floorplan.def $$out.def; \
	    if [ $$level = $(GRADE) ]; then echo "$$name: the case measures the level against its own bounds"; exit 1; fi; \
	  fi; \
	  if MFP_GRADE=$$level MFP_BUILD=$(CURDIR)/$(GRADE_BUILD) MFP_MEASURE_START=$$out.def MFP_MEASURE_OUT=$$out \
	     scripts/measure.sh place > $$out.log 2>&1; then \
	    echo "$$name: the measurement passed a bad start"; exit 1; fi; \
	  if ! grep -m 3 "^TARGET $$target fail " $$out.log; then \
	    echo "$$name: the measurement failed, but not on $$target"; tail -n 20 $$out.log; exit 1; fi; \
	  echo "$$name: failed as expected"; \
	done

# each measurement must fail on its bad input
measure-negative: cts
	MFP_GRADE=$(GRADE) MFP_BUILD=$(CURDIR)/$(GRADE_BUILD) tests/cases/measure_negative.sh

# the routed layout through the whole sign-off and the project's own checks, outside CI;
# SIGNOFF_ARGS=--record renews runs/signoff.csv. make signoff runs the sign-off command on each level's hand-off
# layout, which for release 1.0 and the two grades is the leakage ECO's (eco/eco.mk); the routed layout before
# that ECO is signed off alone by make signoff-run
SIGNOFF_ARGS ?=
# levels may build and check side by side, but each run of the sign-off command waits for this lock,
# so that one sign-off runs at a time
SIGNOFF_LOCK = build/signoff.lock
SIGNOFF_ALONE = mkdir -p build && flock $(SIGNOFF_LOCK)
FINAL_NETLIST = $(FLOW_BUILD)/final/6_final.v
SIGNOFF_STEPS = scan-shift-final scan-shift-negative fourstate fourstate-negative fourstate-netlist-final \
	measure-final measure-negative
.PHONY: signoff signoff-grade signoff-run scan-shift-final fourstate-netlist-final
# a grade's sign-off holds its pins and outline to release 1.0's final layout, from the same checkout
ifneq ($(GRADE),mfp)
RELEASE_FINAL = build/flow/final/6_final.def
$(RELEASE_FINAL): FORCE
	$(MAKE) --no-print-directory GRADE=mfp final
endif
signoff-run: final $(REGFILE_LEF) $(REGFILE_LIB) $(RELEASE_FINAL)
	$(SIGNOFF_ALONE) signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_BUILD)/full -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
scan-shift-final: final
	$(MAKE) --no-print-directory scan-shift NETLIST=$(FINAL_NETLIST)
fourstate-netlist-final: final
	$(MAKE) --no-print-directory fourstate-netlist NETLIST=$(FINAL_NETLIST)
signoff-grade: $(if $(filter mfp_status mfp_spare mfp_resetflag,$(GRADE)),eco,final)
	@mkdir -p $(SIGNOFF_BUILD)
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_BUILD)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "pass $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; \
	  fi; \
	  grep -E "^(SIGNOFF|PASS|FAIL|OPEN|ERROR|TARGET) |passed, [0-9]+ failed|failed as expected" $(SIGNOFF_BUILD)/$$step.log | tail -n 40; \
	done; \
	echo "signoff $(GRADE): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# release 1.0's layout and its ECO first, whose pins, final DEF and database the other levels read, release 1.3's
# ECO, which the spare level starts from, and release 1.4's, which the video reset flag level starts from, then the
# six levels side by side, each step of a level in order and its whole log kept; the sign-off runs take turns. Each
# level runs without the parallel jobs of this make, because the flow's stages given to one make call must run in turn
SIGNOFF_GRADES = mfp mfp_fast mfp_compact mfp_status mfp_spare mfp_resetflag
SIGNOFF_LEVEL_JOBS = 6
SIGNOFF_LEVEL_THREADS = 4
signoff_level_log = $(call grade_build,$(1))/signoff/level.log
.PHONY: signoff-levels $(addprefix signoff-level-,$(SIGNOFF_GRADES))
signoff:
	$(MAKE) --no-print-directory GRADE=mfp FLOW_THREADS=$(SIGNOFF_LEVEL_THREADS) final eco $(REGFILE_LEF) $(REGFILE_LIB)
	$(MAKE) --no-print-directory GRADE=mfp_status FLOW_THREADS=$(SIGNOFF_LEVEL_THREADS) eco
	$(MAKE) --no-print-directory GRADE=mfp_spare FLOW_THREADS=$(SIGNOFF_LEVEL_THREADS) eco
	@rm -f $(foreach grade,$(SIGNOFF_GRADES),$(call signoff_level_log,$(grade)))
	-@$(MAKE) --no-print-directory -j $(SIGNOFF_LEVEL_JOBS) signoff-levels
	@passed=; failed=; \
	for grade in $(SIGNOFF_GRADES); do \
	  echo "##### $$grade"; \
	  case $$grade in mfp) log=build/signoff/level.log ;; *) log=build/$${grade#mfp_}/signoff/level.log ;; esac; \
	  if [ -f $$log ]; then cat $$log; else echo "no log $$log"; fi; \
	  if [ -f $$log ] && tail -n 1 $$log | grep -q "^signoff $$grade: [0-9]* passed, 0 failed$$"; then \
	    passed="$$passed $$grade"; else failed="$$failed $$grade"; fi; \
	done; \
	echo "signoff: passed:$${passed:- none}, failed:$${failed:- none}"; \
	test -z "$$failed"

signoff-levels: $(addprefix signoff-level-,$(SIGNOFF_GRADES))

$(addprefix signoff-level-,$(SIGNOFF_GRADES)): signoff-level-%:
	@mkdir -p $(call grade_build,$*)/signoff
	-$(MAKE) --no-print-directory -j1 GRADE=$* FLOW_THREADS=$(SIGNOFF_LEVEL_THREADS) signoff-grade > $(call signoff_level_log,$*) 2>&1

# density maps of the placed and the routed layout, cell area and the busiest routing layer in 2.7 um bins
MAPS_BUILD = $(GRADE_BUILD)/maps
MAPS_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(REGFILE_LEF)
.PHONY: layout-map
layout-map: final
	mkdir -p $(MAPS_BUILD)
	python3 scripts/layout_map.py --kind placement --def $(FLOW_BUILD)/place/mfp_placed.def $(addprefix --lef ,$(MAPS_LEFS)) \
	  --png $(MAPS_BUILD)/placement.png > $(MAPS_BUILD)/placement.txt || { cat $(MAPS_BUILD)/placement.txt; exit 1; }
	python3 scripts/layout_map.py --kind routing --def $(FLOW_BUILD)/final/6_final.def $(addprefix --lef ,$(MAPS_LEFS)) \
	  --png $(MAPS_BUILD)/routing.png > $(MAPS_BUILD)/routing.txt || { cat $(MAPS_BUILD)/routing.txt; exit 1; }
	cat $(MAPS_BUILD)/placement.txt $(MAPS_BUILD)/routing.txt

# worst path into and out of each port group, on a sign-off run's own netlist, parasitics and constraints
PATHS_RUN ?= $(SIGNOFF_BUILD)/full
PATHS_BUILD = $(GRADE_BUILD)/paths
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

# worst setup path of each class of path in func at SS, on the same inputs
.PHONY: path-classes
path-classes:
	mkdir -p $(PATHS_BUILD)
	MFP_PATHS_RUN=$(PATHS_RUN) MFP_PATHS_MODE=func MFP_PATHS_CORNER=SS MFP_PATHS_KIT=$(ASAP7_LIB) \
	MFP_PATHS_REGFILE_LIB=$(REGFILE_LIB) MFP_PATHS_OUT=$(PATHS_BUILD) \
	sta -no_splash -threads 4 -exit scripts/path_classes.tcl > $(PATHS_BUILD)/classes_func_SS.log 2>&1 \
	  || { tail -n 5 $(PATHS_BUILD)/classes_func_SS.log; exit 1; }
	cat $(PATHS_BUILD)/classes_func_SS.txt

# unit benches of the datapath
.PHONY: unit function ci
unit:
	$(MAKE) -C tests/unit BUILD=$(CURDIR)/build/unit

# each unit case edits the RTL and its bench must fail; the target must fail on an edit no bench sees
.PHONY: unit-negative
unit-negative:
	$(MAKE) -C tests/unit BUILD=$(CURDIR)/build/unit negative
	$(MAKE) -C tests/unit BUILD=$(CURDIR)/build/unit negative-check

# sign-off's function group on the RTL: lock, design, bench, coverage and mutants
FUNCTION_CHECKS = lock,design,bench,coverage,mutants
function: $(REGFILE_LEF) $(REGFILE_LIB)
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_BUILD)/function -j $(SIGNOFF_JOBS)

# release 1.0's synthesized netlist and final DEF, which its selection must rebuild exactly
RELEASE_SUMS = tests/cases/release_1.0.sha256
RELEASE_BUILD ?= build
.PHONY: release-sums release-synth release-final release-synth-negative
release-sums:
	{ echo "# make release-sums writes these from a build of release 1.0 in RELEASE_BUILD (default build)"; \
	  cd $(RELEASE_BUILD) && sha256sum synth/mfp.v flow/final/6_final.def | sed 's|  |  build/|'; } > $(RELEASE_SUMS).new
	mv $(RELEASE_SUMS).new $(RELEASE_SUMS)

# the compact outline synthesizes release 1.0's design with release 1.0's settings, so its netlist must be the same
release-synth: synth
	@test "$(GRADE)" = mfp -o "$(GRADE)" = mfp_compact || { echo "release-synth checks release 1.0's selection, not GRADE=$(GRADE)"; exit 1; }
	scripts/release_sum.sh $(RELEASE_SUMS) build/synth/mfp.v $(SYNTH_NETLIST)

release-final: final
	@test "$(GRADE)" = mfp || { echo "release-final checks release 1.0's selection, not GRADE=$(GRADE)"; exit 1; }
	scripts/release_sum.sh $(RELEASE_SUMS) build/flow/final/6_final.def $(FLOW_BUILD)/final/6_final.def

# the check must reject a netlist with one inverter resized
release-synth-negative: synth
	mkdir -p $(GRADE_BUILD)/check
	sed -f tests/cases/release_netlist_resized.sed $(SYNTH_NETLIST) > $(GRADE_BUILD)/check/release_netlist_resized.v
	! cmp -s $(SYNTH_NETLIST) $(GRADE_BUILD)/check/release_netlist_resized.v
	if scripts/release_sum.sh $(RELEASE_SUMS) build/synth/mfp.v $(GRADE_BUILD)/check/release_netlist_resized.v \
	   > $(GRADE_BUILD)/check/release_netlist_resized.log 2>&1; then \
	  echo "the release check passed a changed netlist"; exit 1; fi
	grep "release 1.0 has" $(GRADE_BUILD)/check/release_netlist_resized.log

ifeq ($(GRADE),mfp)
SIGNOFF_STEPS += release-final
RELEASE_STEPS = release-synth release-synth-negative
endif
ifeq ($(GRADE),mfp_compact)
SIGNOFF_STEPS += release-synth
endif

# every check of a landing: the levels side by side, each step in the order given and
# each list with its own log folder; a failed step does not stop the others
CI_GRADES = mfp mfp_fast mfp_compact mfp_status mfp_spare mfp_resetflag
CI_STEPS.mfp = unit unit-negative function extra-bench synth release-synth release-synth-negative equiv place release-pins \
	release-pins-negative equiv-placed early check-floorplan check-floorplan-negative measure-place measure-place-negative scan-shift scan-shift-negative \
	fourstate fourstate-negative fourstate-netlist reset-min-starts
CI_STEPS.mfp_fast = function extra-bench synth place equiv-placed early check-floorplan check-floorplan-negative \
	measure-place measure-place-negative scan-shift scan-shift-negative fourstate fourstate-netlist
# the compact outline has release 1.0's RTL, whose function release 1.0's list checks
CI_STEPS.mfp_compact = synth release-synth place equiv-placed early check-floorplan check-floorplan-negative \
	measure-place measure-place-negative
# the status clear change: the patched copy's bench, coverage, mutants, extra bench and unit bench with its
# mutants, and its netlist proved equal to it
CI_STEPS.mfp_status = function status-unit status-unit-negative extra-bench reset-min-starts synth equiv fourstate \
	fourstate-status-negative
# the spare level's plan from the Liberty, and its failing cases; its layout checks need release 1.3's layout
CI_STEPS.mfp_spare = spare-plan spare-plan-negative
# the video reset flag level: the unit bench of the write's vclk side with its mutants, the patched bench's runs with
# the ring node's mutants, and the four-state run with its failing case; its layout checks need release 1.4's layout
CI_STEPS.mfp_resetflag = resetflag-unit resetflag-unit-negative extra-bench resetflag-bench-negative \
	resetflag-random-start fourstate fourstate-flag-negative
# the coverage and mutants of release 1.0 and of the speed grade run in their release sign-off (run R24), since
# they take longer than CI's aim on their own
CI_CHECKS.mfp = lock,design,bench
CI_CHECKS.mfp_fast = lock,design,bench
CI_CHECKS.mfp_compact = lock,design,bench
CI_CHECKS.mfp_status = lock,design,bench,coverage,mutants
# the function checks with coverage and mutants take longest, so they run apart from their list, with more jobs
CI_APART.mfp_fast = function
CI_APART.mfp_status = function
# three lists at once on 15 cores: flows, sign-off, the simulator and the equivalence check at 4 each, the status
# level's function checks at 8
CI_SETTINGS = FLOW_THREADS=4 SIGNOFF_JOBS=4
CI_SETTINGS.mfp_status = SIGNOFF_JOBS=8
# a guard against a hung step: the status clear level's function checks took up to 30 minutes beside sign-off runs
CI_STEP_LIMIT_S = 3600

ci_status = $(foreach step,$(CI_STEPS.$(1)),$(call grade_build,$(1))/ci/$(step).status)
CI_STATUS = $(foreach grade,$(CI_GRADES),$(call ci_status,$(grade)))
$(foreach grade,$(CI_GRADES),$(eval $(call ci_status,$(grade)): CI_GRADE = $(grade)))

# each list runs in order, and the other levels place after release 1.0, whose pins they take
ci_chain = $(if $(word 2,$(1)),$(eval $(word 2,$(1)): | $(word 1,$(1)))$(call ci_chain,$(wordlist 2,$(words $(1)),$(1))))
ci_apart = $(foreach step,$(CI_APART.$(1)),$(call grade_build,$(1))/ci/$(step).status)
$(foreach grade,$(CI_GRADES),$(call ci_chain,$(filter-out $(call ci_apart,$(grade)),$(call ci_status,$(grade)))))
$(call grade_build,mfp_fast)/ci/place.status: | $(call grade_build,mfp)/ci/place.status
$(call grade_build,mfp_compact)/ci/place.status: | $(call grade_build,mfp)/ci/place.status

# both lists read the register file's views, so they are made once before
$(CI_STATUS): | $(REGFILE_LEF) $(REGFILE_LIB)

$(CI_STATUS): %.status:
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	if timeout --kill-after=30 $(CI_STEP_LIMIT_S) $(MAKE) --no-print-directory -j1 GRADE=$(CI_GRADE) $(CI_SETTINGS) $(CI_SETTINGS.$(CI_GRADE)) \
	   FUNCTION_CHECKS=$(CI_CHECKS.$(CI_GRADE)) $(notdir $*) > $*.log 2>&1; then result=pass; else result=FAIL; fi; \
	echo "$$result $(CI_GRADE) $(notdir $*) $$(($$(date +%s) - start)) s" > $@; \
	cat $@; \
	if [ $$result = FAIL ]; then tail -n 30 $*.log; fi; \
	grep -E "^(SIGNOFF|PASS|FAIL|OPEN) |passed, [0-9]+ failed|slack|utilization|scan chains" $*.log | tail -n 12; true

.PHONY: ci-steps
ci-steps: $(foreach grade,$(CI_GRADES),$(call ci_apart,$(grade))) $(CI_STATUS)

ci:
	@rm -f $(CI_STATUS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j3 --output-sync=target ci-steps; \
	echo "=== ci summary"; \
	passed=0; failed=0; \
	for status in $(CI_STATUS); do \
	  if [ -f $$status ]; then cat $$status; else echo "FAIL $$status was not written"; fi; \
	  if grep -qs "^pass " $$status; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed in $$(($$(date +%s) - start)) s"; \
	test $$failed -eq 0

# the ECOs on the routed database and the hand-off views
include tests/bench/bench.mk
include eco/eco.mk
include eco/status/status.mk
include eco/spare/spare.mk
include eco/resetflag/resetflag.mk
include views/views.mk
