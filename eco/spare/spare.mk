# spare cells (release 1.4): release 1.3's ECO'd layout with spare clusters added in its base layers
SPARE_BUILD = build/spare
SPARE_PLAN = $(SPARE_BUILD)/plan/cells.json
SPARE_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib*))

# tie levels and leakage of the spares, from the Liberty of the leakage corner
.PHONY: spare-plan
spare-plan: $(SPARE_PLAN)
$(SPARE_BUILD)/plan/inputs.sha256: STAGE_INPUTS = eco/spare/plan.json eco/spare/spare_cells.py $(SPARE_LIBS)
$(SPARE_PLAN): $(SPARE_BUILD)/plan/inputs.sha256
	python3 eco/spare/spare_cells.py --plan eco/spare/plan.json $(addprefix --lib ,$(SPARE_LIBS)) --out $@ \
	  > $(@D)/cells.txt || { cat $(@D)/cells.txt; rm -f $@; exit 1; }
	cat $(@D)/cells.txt

ifeq ($(GRADE),mfp_spare)
# release 1.3's ECO'd layout and synthesized netlist, from the same checkout
SPARE_BASE = build/status/eco
$(SPARE_BASE)/mfp.gds: FORCE
	$(MAKE) --no-print-directory GRADE=mfp_status eco
$(SYNTH_SOURCE)/mfp.v: $(SPARE_BASE)/mfp.gds ;

# the insertion on the released database, then the flow's final report and GDS merge
export MFP_SPARE_DB = $(CURDIR)/$(SPARE_BASE)/6_final.odb
export MFP_SPARE_PLAN = $(CURDIR)/$(SPARE_PLAN)
ECO_INPUTS = $(SPARE_BUILD)/plan/inputs.sha256 $(SPARE_BASE)/6_final.def eco/spare/spare.mk eco/spare/insert_spares.tcl \
	$(CONSTRAINTS)/mfp.sdc
$(ECO_BUILD)/inputs.sha256: STAGE_INPUTS = $(ECO_INPUTS)
$(ECO_BUILD)/inputs.sha256: $(SPARE_BASE)/mfp.gds $(SPARE_PLAN)

$(ECO_BUILD)/mfp.gds: $(ECO_BUILD)/inputs.sha256
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	$(SDC_BUILT) > $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/spare/insert_spares.tcl RUN_LOG_NAME_STEM=6_0_spare
	$(ECO_MAKE) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(@D)/
	cp $(ECO_RESULTS)/6_final.gds $@
	cat $(ECO_BUILD)/reports/asap7/mfp/eco/spare_eco.rpt

MEASURE_ECO_ENV = MFP_GRADE=mfp_spare MFP_MEASURE_SDC=$(CURDIR)/$(CONSTRAINTS)/mfp_func.sdc \
	MFP_MEASURE_OUT=$(CURDIR)/$(SPARE_BUILD)/measure/final-eco
SIGNOFF_STEPS = signoff-eco-run equiv-eco equiv-eco-negative scan-shift-eco fourstate-netlist-eco \
	measure-eco vt-mix vt-mix-negative views-sdc-negative views-check-negative spare-plan-negative spare-map-negative \
	spare-floorplan spare-floorplan-negative spare-scan-negative spare-fourstate-negative spare-measure-negative

# the spare map is a hand-off view, rebuilt from the final layout before sign-off compares it
include eco/spare/map.mk
include eco/spare/checks.mk
signoff-eco-run: spare-map
endif

# the placement with the spares marked
SPARE_PICTURE_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(REGFILE_LEF)
$(SPARE_BUILD)/eco/mfp_spare.png: $(SPARE_BUILD)/eco/mfp.gds eco/spare/spare_picture.py $(REGFILE_LEF)
	python3 eco/spare/spare_picture.py --def $(SPARE_BUILD)/eco/6_final.def $(addprefix --lef ,$(SPARE_PICTURE_LEFS)) --png $@
.PHONY: spare-image
spare-image: $(SPARE_BUILD)/eco/mfp_spare.png

# the plan's generator must fail on a cell that no library holds and on a flop pin that the cell lacks
SPARE_PLAN_CASES = spare_plan_unknown_cell:found.in.0.libraries spare_plan_flop_reset:missing
.PHONY: spare-plan-negative
spare-plan-negative:
	@mkdir -p $(SPARE_BUILD)/plan/check
	@for case in $(SPARE_PLAN_CASES); do \
	  name=$${case%%:*}; reason=$${case#*:}; plan=$(SPARE_BUILD)/plan/check/$$name.json; \
	  sed -f tests/cases/$$name.sed eco/spare/plan.json > $$plan; \
	  if cmp -s $$plan eco/spare/plan.json; then echo "$$name: the edit changed nothing"; exit 1; fi; \
	  if python3 eco/spare/spare_cells.py --plan $$plan $(addprefix --lib ,$(SPARE_LIBS)) \
	     --out $(SPARE_BUILD)/plan/check/$$name.out > $(SPARE_BUILD)/plan/check/$$name.log 2>&1; then \
	    echo "$$name: the plan's generator passed a bad plan"; exit 1; fi; \
	  if ! grep -m 2 "$$reason" $(SPARE_BUILD)/plan/check/$$name.log; then \
	    echo "$$name: the generator failed without its reason"; cat $(SPARE_BUILD)/plan/check/$$name.log; exit 1; fi; \
	  echo "$$name: failed as expected"; \
	done
