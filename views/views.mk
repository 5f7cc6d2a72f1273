# hand-off views of the signed-off layout
# the database that the views are written from, the ECO's, with its GDS and DEF beside it
VIEWS_DB ?= $(ECO_BUILD)/6_final.odb
VIEWS_GDS ?= $(dir $(VIEWS_DB))mfp.gds
VIEWS_BUILD ?= $(GRADE_BUILD)/views
# committed views: release 1.0's in views/, a grade's in a folder named after it
VIEWS_COMMITTED = $(if $(filter mfp,$(GRADE)),views,views/$(GRADE))
VIEWS_WORK = $(VIEWS_BUILD)/work
VIEWS_LOGS = $(VIEWS_WORK)/flow/logs/asap7/mfp/base
VIEWS_THREADS = 1
VIEWS_JOBS = 4
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_SESSIONS = $(VIEWS_CORNERS) all
VIEWS_MODELS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEWS_PYTHON = $(or $(PYTHON_EXE),python3)

VIEWS_FILES = $(addprefix $(VIEWS_BUILD)/,mfp.gds mfp.lef mfp.v $(foreach corner,$(VIEWS_CORNERS),mfp_$(corner).spef) \
	$(foreach model,$(VIEWS_MODELS),mfp_$(model).lib) $(foreach mode,$(VIEWS_MODES),mfp_$(mode).sdc))
VIEWS_RESETS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/timing/resets_$(corner).txt)
VIEWS_REPORTS = $(foreach kind,project standalone,$(foreach mode,$(VIEWS_MODES),$(foreach session,$(VIEWS_SESSIONS),\
	$(VIEWS_WORK)/timing/$(kind)_$(mode)_$(session).txt)))
VIEWS_LIBS = $(foreach model,$(VIEWS_MODELS),--lib $(model)=$(VIEWS_BUILD)/mfp_$(model).lib)

.PHONY: views views-files views-sdc-check views-sdc-negative views-check views-check-negative views-abstract-check \
	views-abstract-negative views-update pin-table

# the timing sessions of both constraints run side by side, one thread each
views: eco
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-files $(VIEWS_REPORTS) $(VIEWS_RESETS)
	$(MAKE) --no-print-directory views-sdc-check views-check views-abstract-check

views-files: $(VIEWS_FILES)

# redone when the content of the database changes
$(VIEWS_BUILD)/inputs.sha256: STAGE_INPUTS = $(VIEWS_DB) $(VIEWS_GDS)

$(VIEWS_BUILD)/mfp.gds: $(VIEWS_BUILD)/inputs.sha256
	@test -f $(VIEWS_GDS) || { echo "views: no GDS $(VIEWS_GDS)"; exit 1; }
	cp $(VIEWS_GDS) $@

$(VIEWS_WORK)/mfp_abstract.lef $(VIEWS_BUILD)/mfp.v $(VIEWS_WORK)/mfp.spef $(VIEWS_WORK)/mfp.def &: \
		$(VIEWS_BUILD)/inputs.sha256 views/write_layout.tcl views/common.tcl
	@test -f $(VIEWS_DB) || { echo "views: no database $(VIEWS_DB)"; exit 1; }
	mkdir -p $(VIEWS_WORK)
	MFP_VIEWS_DB=$(abspath $(VIEWS_DB)) MFP_VIEWS_SPEF=$(abspath $(VIEWS_WORK)/mfp.spef) \
	MFP_VIEWS_DEF=$(abspath $(VIEWS_WORK)/mfp.def) MFP_VIEWS_LEF=$(abspath $(VIEWS_WORK)/mfp_abstract.lef) \
	MFP_VIEWS_NETLIST=$(abspath $(VIEWS_BUILD)/mfp.v) \
	$(VIEWS_MAKE) run RUN_SCRIPT=$(CURDIR)/views/write_layout.tcl RUN_LOG_NAME_STEM=layout > /dev/null 2>&1 \
	  || { tail -n 20 $(VIEWS_LOGS)/layout.log; exit 1; }

# the layout tool's abstract keeps the cells' implant layers and covers the pins with obstructions;
# every layer that holds no pin keeps its obstructions as written
$(VIEWS_BUILD)/mfp.lef: $(VIEWS_WORK)/mfp_abstract.lef views/abstract_lef.py views/lef.py
	$(VIEWS_PYTHON) views/abstract_lef.py --tech $(VIEWS_TECH_LEF) --abstract $< --output $@

# the platform's extraction rules hold one model, so every corner gets the same parasitics
$(VIEWS_BUILD)/mfp_%.spef: $(VIEWS_WORK)/mfp.spef
	cp $< $@

# timing sessions in OpenSTA, the timer that sign-off runs, on the netlist and parasitics of the views
VIEWS_STA_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(VIEWS_WORK)/flow \
	NUM_CORES=$(VIEWS_THREADS) OPENROAD_EXE=$(shell command -v sta)
VIEWS_TIMING_INPUTS = $(VIEWS_BUILD)/mfp.v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/mfp_$(corner).spef) \
	views/time_constraints.tcl views/common.tcl

# timing of constraints $(2) with the libraries of session $(1), which is a corner or all of them at once;
# $(3) is 1 where the constraints must be told that the tree is built, $(4) names a script other than the reports
define views_timing
	mkdir -p $(@D)
	MFP_TIMING_CORNERS="$(if $(filter all,$(1)),$(VIEWS_CORNERS),$(1))" MFP_TIMING_VIEWS=$(abspath $(VIEWS_BUILD)) \
	MFP_TIMING_SDC=$(abspath $(2)) MFP_TIMING_TREE_BUILT=$(3) MFP_TIMING_REPORT=$(abspath $@) \
	$(VIEWS_STA_MAKE) run RUN_SCRIPT=$(CURDIR)/views/$(or $(4),time_constraints).tcl \
	  RUN_LOG_NAME_STEM=$(subst /,_,$(patsubst $(VIEWS_WORK)/%.txt,%,$@)) > /dev/null 2>&1 \
	  || { rm -f $@; tail -n 20 $(VIEWS_LOGS)/$(subst /,_,$(patsubst $(VIEWS_WORK)/%.txt,%,$@)).log; exit 1; }
endef

define views_sessions
$(VIEWS_WORK)/timing/project_$(1)_$(2).txt: $(VIEWS_TIMING_INPUTS) $(CONSTRAINTS)/mfp_$(1).sdc $(wildcard /opt/signoff/sdc.tcl)
	$$(call views_timing,$(2),$(CONSTRAINTS)/mfp_$(1).sdc,1)
$(VIEWS_WORK)/timing/standalone_$(1)_$(2).txt: $(VIEWS_TIMING_INPUTS) $(VIEWS_BUILD)/mfp_$(1).sdc
	$$(call views_timing,$(2),$(VIEWS_BUILD)/mfp_$(1).sdc,0)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach session,$(VIEWS_SESSIONS),$(eval $(call views_sessions,$(mode),$(session)))))

# delay from each reset pin to its synchronizers, which the models leave out
$(VIEWS_WORK)/timing/resets_%.txt: $(VIEWS_TIMING_INPUTS) $(VIEWS_BUILD)/mfp_func.sdc views/reset_delays.tcl
	$(call views_timing,$*,$(VIEWS_BUILD)/mfp_func.sdc,0,reset_delays)

# constraints that stand alone, with the reference registers that the project's constraints found at each corner
$(VIEWS_BUILD)/mfp_%.sdc: $(CONSTRAINTS)/mfp_%.sdc views/standalone_sdc.py \
		$(foreach session,$(VIEWS_SESSIONS),$(VIEWS_WORK)/timing/project_%_$(session).txt)
	python3 views/standalone_sdc.py --constraints $< --env MFP_VCLK_PERIOD=$(MFP_VCLK_PERIOD) \
	  $(foreach session,$(VIEWS_SESSIONS),--$(session) $(VIEWS_WORK)/timing/project_$*_$(session).txt) --output $@

# the model would count a driving cell at the clock port into every arc
$(VIEWS_WORK)/mfp_%_model.sdc: $(VIEWS_BUILD)/mfp_%.sdc
	grep -q '^set_driving_cell ' $<
	grep -v '^set_driving_cell ' $< > $@
	! grep -n 'set_driving_cell' $@

# one model of each mode at each corner, each in a session of its own
define views_model
$(VIEWS_BUILD)/mfp_$(1)_$(2).lib: $(VIEWS_WORK)/mfp_$(1)_model.sdc $(VIEWS_BUILD)/mfp_$(2).spef $(VIEWS_BUILD)/inputs.sha256 \
		views/write_model.tcl views/common.tcl
	MFP_VIEWS_MODE=$(1) MFP_VIEWS_CORNER=$(2) MFP_VIEWS_DB=$$(abspath $$(VIEWS_DB)) \
	MFP_VIEWS_SPEF=$$(abspath $$(VIEWS_BUILD)/mfp_$(2).spef) MFP_VIEWS_SDC=$$(abspath $$<) MFP_VIEWS_LIB=$$(abspath $$@) \
	$$(VIEWS_MAKE) run RUN_SCRIPT=$$(CURDIR)/views/write_model.tcl RUN_LOG_NAME_STEM=model_$(1)_$(2) > /dev/null 2>&1 \
	  || { rm -f $$@; tail -n 20 $$(VIEWS_LOGS)/model_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

views-sdc-check: $(VIEWS_REPORTS)
	python3 views/compare_timing.py --work $(VIEWS_WORK)/timing --sdc $(VIEWS_BUILD) \
	  --modes $(VIEWS_MODES) --sessions $(VIEWS_SESSIONS)

views-check: $(VIEWS_FILES) $(VIEWS_WORK)/mfp.def $(VIEWS_RESETS)
	python3 views/check_views.py --netlist $(VIEWS_BUILD)/mfp.v --def $(VIEWS_WORK)/mfp.def \
	  --lef $(VIEWS_BUILD)/mfp.lef $(VIEWS_LIBS) --flow-netlist $(dir $(VIEWS_DB))6_final.v \
	  $(foreach corner,$(VIEWS_CORNERS),--resets $(corner)=$(VIEWS_WORK)/timing/resets_$(corner).txt)

# the abstract read with the kit's technology LEF, as the top's tools read it
views-abstract-check: $(VIEWS_BUILD)/mfp.lef
	$(VIEWS_PYTHON) views/check_abstract.py --tech $(VIEWS_TECH_LEF) --abstract $<

# each case must fail for its reason: an input budget 10 ps tighter, and the sign-off helper sourced again
VIEWS_SDC_CASES = standalone_delay_changed:figures.differ standalone_source_left:reads.from.outside
$(VIEWS_WORK)/negative/%/standalone_func_SS.txt: $(VIEWS_WORK)/negative/%/mfp_func.sdc $(VIEWS_TIMING_INPUTS)
	$(call views_timing,SS,$<,0)

views-sdc-negative: $(VIEWS_BUILD)/mfp_func.sdc $(VIEWS_WORK)/timing/project_func_SS.txt
	@for case in $(VIEWS_SDC_CASES); do \
	  name=$${case%%:*}; reason=$${case#*:}; folder=$(VIEWS_WORK)/negative/$$name; \
	  mkdir -p $$folder; \
	  sed -f tests/cases/$$name.sed $(VIEWS_BUILD)/mfp_func.sdc > $$folder/mfp_func.sdc; \
	  if cmp -s $$folder/mfp_func.sdc $(VIEWS_BUILD)/mfp_func.sdc; then echo "$$name: the edit changed nothing"; exit 1; fi; \
	  cp $(VIEWS_WORK)/timing/project_func_SS.txt $$folder/; \
	  $(MAKE) --no-print-directory $$folder/standalone_func_SS.txt || exit 1; \
	  if python3 views/compare_timing.py --work $$folder --sdc $$folder --modes func --sessions SS \
	     > $$folder/compare.log 2>&1; then \
	    echo "$$name: the comparison passed bad constraints"; exit 1; fi; \
	  if ! grep -m 3 "$$reason" $$folder/compare.log; then \
	    echo "$$name: the comparison failed without its reason"; tail -n 20 $$folder/compare.log; exit 1; fi; \
	  echo "$$name: failed as expected"; \
	done

# each case must fail for its reason: a port renamed in the abstract, the slow model written as the fast one,
# the functional model written as the shift one, and a hold arc on a reset pin
VIEWS_CHECK_CASES = views_pin_renamed:mfp.lef:mfp.lef:port.req_valid.missing \
	views_slow_as_fast:mfp_func_SS.lib:mfp_func_FF.lib:not.FF \
	views_func_as_shift:mfp_func_TT.lib:mfp_shift_TT.lib:ring_in_valid.has.no.setup_rising.arc.to.vclk \
	views_reset_hold_arc:mfp_func_SS.lib:mfp_func_SS.lib:reset.pin.vrst_n.has.timing.arcs
views-check-negative: $(VIEWS_FILES) $(VIEWS_WORK)/mfp.def $(VIEWS_RESETS)
	@for case in $(VIEWS_CHECK_CASES); do \
	  set -- $$(echo $$case | tr : ' '); name=$$1; folder=$(VIEWS_WORK)/negative/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  cp $(VIEWS_BUILD)/mfp.lef $(foreach model,$(VIEWS_MODELS),$(VIEWS_BUILD)/mfp_$(model).lib) $$folder/; \
	  sed -f tests/cases/$$name.sed $(VIEWS_BUILD)/$$2 > $$folder/$$3; \
	  if cmp -s $$folder/$$3 $(VIEWS_BUILD)/$$3; then echo "$$name: the edit changed nothing"; exit 1; fi; \
	  if python3 views/check_views.py --netlist $(VIEWS_BUILD)/mfp.v --def $(VIEWS_WORK)/mfp.def --lef $$folder/mfp.lef \
	     $(foreach model,$(VIEWS_MODELS),--lib $(model)=$$folder/mfp_$(model).lib) \
	     $(foreach corner,$(VIEWS_CORNERS),--resets $(corner)=$(VIEWS_WORK)/timing/resets_$(corner).txt) \
	     > $$folder/check.log 2>&1; then \
	    echo "$$name: the views check passed a bad view"; exit 1; fi; \
	  if ! grep -m 3 "$$4" $$folder/check.log; then \
	    echo "$$name: the views check failed without its reason"; tail -n 20 $$folder/check.log; exit 1; fi; \
	  echo "$$name: failed as expected"; \
	done

# release 1.0's abstract must fail for each of its three faults; every edit of the new abstract makes one
# fault alone and must fail for that one only: an implant layer among the obstructions, an obstruction
# over a signal pin, a signal pin pulled in from the edge, and a cut obstruction over a lower supply strap
VIEWS_ABSTRACT_CASES = views_abstract_release_1_0:base-layer views_abstract_release_1_0:over-pin \
	views_abstract_release_1_0:unreachable views_obstruction_implant:base-layer views_obstruction_over_pin:over-pin
# the pin and strap edits hold each die's coordinates
ifeq ($(GRADE),mfp_compact)
VIEWS_ABSTRACT_CASES += views_compact_pin_off_edge:off-edge views_compact_strap_covered:unreachable
else
VIEWS_ABSTRACT_CASES += views_pin_off_edge:off-edge views_strap_covered:unreachable
endif
views-abstract-negative: $(VIEWS_BUILD)/mfp.lef
	@for case in $(VIEWS_ABSTRACT_CASES); do \
	  name=$${case%%:*}; reason=$${case#*:}; folder=$(VIEWS_WORK)/negative/$$name; \
	  mkdir -p $$folder; \
	  if [ -f tests/cases/$$name.lef ]; then \
	    cp tests/cases/$$name.lef $$folder/mfp.lef; alone=; \
	  else \
	    sed -f tests/cases/$$name.sed $(VIEWS_BUILD)/mfp.lef > $$folder/mfp.lef; alone=1; \
	    if cmp -s $$folder/mfp.lef $(VIEWS_BUILD)/mfp.lef; then echo "$$name: the edit changed nothing"; exit 1; fi; \
	  fi; \
	  if $(VIEWS_PYTHON) views/check_abstract.py --tech $(VIEWS_TECH_LEF) --abstract $$folder/mfp.lef \
	     > $$folder/check.log 2>&1; then \
	    echo "$$name: the abstract check passed a bad abstract"; exit 1; fi; \
	  if ! grep -m 3 "^FAIL $$reason:" $$folder/check.log; then \
	    echo "$$name: the abstract check failed without its reason"; tail -n 20 $$folder/check.log; exit 1; fi; \
	  if [ -n "$$alone" ] && grep "^FAIL " $$folder/check.log | grep -v -m 3 "^FAIL $$reason:"; then \
	    echo "$$name: the abstract check failed for more than its reason"; exit 1; fi; \
	  tail -n 1 $$folder/check.log; \
	  echo "$$name: failed as expected for $$reason"; \
	done
SIGNOFF_STEPS += views-abstract-negative

# the committed abstract and models, which sign-off holds to the rebuilt ones
views-update: views
	mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEWS_BUILD)/mfp.lef $(foreach model,$(VIEWS_MODELS),$(VIEWS_BUILD)/mfp_$(model).lib) $(VIEWS_COMMITTED)/

PIN_TABLE_DEF ?= $(dir $(VIEWS_DB))6_final.def
# release 1.0's table serves the speed grade too, whose pins are release 1.0's
PIN_TABLE = $(if $(filter mfp,$(GRADE)),doc/pin_order.rst,doc/pin_order_$(GRADE).rst)
pin-table:
	python3 scripts/pin_table.py --def $(PIN_TABLE_DEF) --level $(GRADE) --output $(PIN_TABLE)
