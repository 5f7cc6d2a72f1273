# hand-off views of the signed-off layout
# the database that the views are written from, the ECO's, with its GDS and DEF beside it
VIEWS_DB ?= $(ECO_BUILD)/6_final.odb
VIEWS_GDS ?= $(dir $(VIEWS_DB))mfp.gds
VIEWS_BUILD ?= build/views
VIEWS_WORK = $(VIEWS_BUILD)/work
VIEWS_LOGS = $(VIEWS_WORK)/flow/logs/asap7/mfp/base
VIEWS_THREADS = 1
VIEWS_JOBS = 4
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_SESSIONS = $(VIEWS_CORNERS) all

VIEWS_FILES = $(addprefix $(VIEWS_BUILD)/,mfp.gds mfp.lef mfp.v \
	$(foreach corner,$(VIEWS_CORNERS),mfp_$(corner).lib mfp_$(corner).spef) $(foreach mode,$(VIEWS_MODES),mfp_$(mode).sdc))
VIEWS_REPORTS = $(foreach kind,project standalone,$(foreach mode,$(VIEWS_MODES),$(foreach session,$(VIEWS_SESSIONS),\
	$(VIEWS_WORK)/timing/$(kind)_$(mode)_$(session).txt)))
VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),--lib $(corner)=$(VIEWS_BUILD)/mfp_$(corner).lib)

.PHONY: views views-files views-sdc-check views-sdc-negative views-check views-check-negative views-update pin-table

# the timing sessions of both constraints run side by side, one thread each
views: eco
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-files $(VIEWS_REPORTS)
	$(MAKE) --no-print-directory views-sdc-check views-check

views-files: $(VIEWS_FILES)

# redone when the content of the database changes
$(VIEWS_BUILD)/inputs.sha256: STAGE_INPUTS = $(VIEWS_DB) $(VIEWS_GDS)

$(VIEWS_BUILD)/mfp.gds: $(VIEWS_BUILD)/inputs.sha256
	@test -f $(VIEWS_GDS) || { echo "views: no GDS $(VIEWS_GDS)"; exit 1; }
	cp $(VIEWS_GDS) $@

$(VIEWS_BUILD)/mfp.lef $(VIEWS_BUILD)/mfp.v $(VIEWS_WORK)/mfp.spef $(VIEWS_WORK)/mfp.def &: \
		$(VIEWS_BUILD)/inputs.sha256 views/write_layout.tcl views/common.tcl
	@test -f $(VIEWS_DB) || { echo "views: no database $(VIEWS_DB)"; exit 1; }
	mkdir -p $(VIEWS_WORK)
	MFP_VIEWS_DB=$(abspath $(VIEWS_DB)) MFP_VIEWS_SPEF=$(abspath $(VIEWS_WORK)/mfp.spef) \
	MFP_VIEWS_DEF=$(abspath $(VIEWS_WORK)/mfp.def) MFP_VIEWS_LEF=$(abspath $(VIEWS_BUILD)/mfp.lef) \
	MFP_VIEWS_NETLIST=$(abspath $(VIEWS_BUILD)/mfp.v) \
	$(VIEWS_MAKE) run RUN_SCRIPT=$(CURDIR)/views/write_layout.tcl RUN_LOG_NAME_STEM=layout > /dev/null 2>&1 \
	  || { tail -n 20 $(VIEWS_LOGS)/layout.log; exit 1; }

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
# $(3) is 1 where the constraints must be told that the tree is built
define views_timing
	mkdir -p $(@D)
	MFP_TIMING_CORNERS="$(if $(filter all,$(1)),$(VIEWS_CORNERS),$(1))" MFP_TIMING_VIEWS=$(abspath $(VIEWS_BUILD)) \
	MFP_TIMING_SDC=$(abspath $(2)) MFP_TIMING_TREE_BUILT=$(3) MFP_TIMING_REPORT=$(abspath $@) \
	$(VIEWS_STA_MAKE) run RUN_SCRIPT=$(CURDIR)/views/time_constraints.tcl \
	  RUN_LOG_NAME_STEM=$(subst /,_,$(patsubst $(VIEWS_WORK)/%.txt,%,$@)) > /dev/null 2>&1 \
	  || { rm -f $@; tail -n 20 $(VIEWS_LOGS)/$(subst /,_,$(patsubst $(VIEWS_WORK)/%.txt,%,$@)).log; exit 1; }
endef

define views_sessions
$(VIEWS_WORK)/timing/project_$(1)_$(2).txt: $(VIEWS_TIMING_INPUTS) constraints/mfp_$(1).sdc $(wildcard /opt/signoff/sdc.tcl)
	$$(call views_timing,$(2),constraints/mfp_$(1).sdc,1)
$(VIEWS_WORK)/timing/standalone_$(1)_$(2).txt: $(VIEWS_TIMING_INPUTS) $(VIEWS_BUILD)/mfp_$(1).sdc
	$$(call views_timing,$(2),$(VIEWS_BUILD)/mfp_$(1).sdc,0)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach session,$(VIEWS_SESSIONS),$(eval $(call views_sessions,$(mode),$(session)))))

# constraints that stand alone, with the reference registers that the project's constraints found at each corner
$(VIEWS_BUILD)/mfp_%.sdc: constraints/mfp_%.sdc views/standalone_sdc.py \
		$(foreach session,$(VIEWS_SESSIONS),$(VIEWS_WORK)/timing/project_%_$(session).txt)
	python3 views/standalone_sdc.py --constraints $< \
	  $(foreach session,$(VIEWS_SESSIONS),--$(session) $(VIEWS_WORK)/timing/project_$*_$(session).txt) --output $@

# the model would count a driving cell at the clock port into every arc
$(VIEWS_WORK)/mfp_func_model.sdc: $(VIEWS_BUILD)/mfp_func.sdc
	grep -q '^set_driving_cell ' $<
	grep -v '^set_driving_cell ' $< > $@
	! grep -n 'set_driving_cell' $@

$(VIEWS_BUILD)/mfp_%.lib: $(VIEWS_WORK)/mfp_func_model.sdc $(VIEWS_BUILD)/mfp_%.spef $(VIEWS_BUILD)/inputs.sha256 \
		views/write_model.tcl views/common.tcl
	MFP_VIEWS_CORNER=$* MFP_VIEWS_DB=$(abspath $(VIEWS_DB)) MFP_VIEWS_SPEF=$(abspath $(VIEWS_BUILD)/mfp_$*.spef) \
	MFP_VIEWS_SDC=$(abspath $<) MFP_VIEWS_LIB=$(abspath $@) \
	$(VIEWS_MAKE) run RUN_SCRIPT=$(CURDIR)/views/write_model.tcl RUN_LOG_NAME_STEM=model_$* > /dev/null 2>&1 \
	  || { rm -f $@; tail -n 20 $(VIEWS_LOGS)/model_$*.log; exit 1; }

views-sdc-check: $(VIEWS_REPORTS)
	python3 views/compare_timing.py --work $(VIEWS_WORK)/timing --sdc $(VIEWS_BUILD) \
	  --modes $(VIEWS_MODES) --sessions $(VIEWS_SESSIONS)

views-check: $(VIEWS_FILES) $(VIEWS_WORK)/mfp.def
	python3 views/check_views.py --netlist $(VIEWS_BUILD)/mfp.v --def $(VIEWS_WORK)/mfp.def \
	  --lef $(VIEWS_BUILD)/mfp.lef $(VIEWS_LIBS) --flow-netlist $(dir $(VIEWS_DB))6_final.v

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

# each case must fail for its reason: a port renamed in the abstract, and the slow model written as the fast one
VIEWS_CHECK_CASES = views_pin_renamed:mfp.lef:mfp.lef:port.req_valid.missing \
	views_slow_as_fast:mfp_SS.lib:mfp_FF.lib:not.FF
views-check-negative: $(VIEWS_FILES) $(VIEWS_WORK)/mfp.def
	@for case in $(VIEWS_CHECK_CASES); do \
	  set -- $$(echo $$case | tr : ' '); name=$$1; folder=$(VIEWS_WORK)/negative/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  cp $(VIEWS_BUILD)/mfp.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/mfp_$(corner).lib) $$folder/; \
	  sed -f tests/cases/$$name.sed $(VIEWS_BUILD)/$$2 > $$folder/$$3; \
	  if cmp -s $$folder/$$3 $(VIEWS_BUILD)/$$3; then echo "$$name: the edit changed nothing"; exit 1; fi; \
	  if python3 views/check_views.py --netlist $(VIEWS_BUILD)/mfp.v --def $(VIEWS_WORK)/mfp.def --lef $$folder/mfp.lef \
	     $(foreach corner,$(VIEWS_CORNERS),--lib $(corner)=$$folder/mfp_$(corner).lib) > $$folder/check.log 2>&1; then \
	    echo "$$name: the views check passed a bad view"; exit 1; fi; \
	  if ! grep -m 3 "$$4" $$folder/check.log; then \
	    echo "$$name: the views check failed without its reason"; tail -n 20 $$folder/check.log; exit 1; fi; \
	  echo "$$name: failed as expected"; \
	done

# the committed abstract and models, which sign-off holds to the rebuilt ones
views-update: views
	cp $(VIEWS_BUILD)/mfp.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/mfp_$(corner).lib) views/

PIN_TABLE_DEF ?= $(dir $(VIEWS_DB))6_final.def
pin-table:
	python3 scripts/pin_table.py --def $(PIN_TABLE_DEF) --output doc/pin_order.rst
