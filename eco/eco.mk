# leakage recovery on the routed database
ECO_BUILD = $(GRADE_BUILD)/eco
ECO_RESULTS = $(ECO_BUILD)/results/asap7/mfp/eco
ECO_INPUTS = $(FLOW_BUILD)/final/inputs.sha256 eco/eco.mk eco/vt_recover.tcl

# settings of the threshold swap, read by eco/vt_recover.tcl (times in ps, the kit's unit)
export MFP_ECO_DB = $(CURDIR)/$(FLOW_BUILD)/final/6_final.odb
# sign-off's modes, and the layout's own constraints, which time the scan enable tree at the
# functional clock where both modes hold scan_en constant, so the ECO keeps what the flow closed
export MFP_ECO_MODES = func $(CURDIR)/$(CONSTRAINTS)/mfp_func.sdc shift $(CURDIR)/$(CONSTRAINTS)/mfp_shift.sdc \
	layout $(CURDIR)/$(SDC)
# setup and hold slack that every end keeps in every mode and corner; the ECO's own extraction
# reads the worst setup path 6 to 10 ps below sign-off and hold up to 1.5 ps above it, and a
# guard of 10 ps would recover only about 0.1% more leakage
# the speed grade closes with less setup slack, 19.3 ps by the ECO's reading against sign-off's 24.6 (run R11),
# so its guard is 15 ps, which keeps about 20 ps at sign-off; the compact outline's layout of the repaired RTL
# reads 16.7 ps, so it takes the same guard
export MFP_ECO_SETUP_GUARD = $(if $(filter mfp_fast mfp_compact,$(GRADE)),15,20)
export MFP_ECO_HOLD_GUARD = 5
export MFP_ECO_BATCH = 50

.PHONY: eco vt-mix vt-mix-negative leakage
eco: $(ECO_BUILD)/mfp.gds

# the status clear, spare and video reset flag levels have ECOs of their own (eco/status, eco/spare, eco/resetflag)
ifeq ($(filter mfp_status mfp_spare mfp_resetflag,$(GRADE)),)
$(ECO_BUILD)/inputs.sha256: STAGE_INPUTS = $(ECO_INPUTS)
$(ECO_BUILD)/inputs.sha256: $(FLOW_BUILD)/final/inputs.sha256

# the swapped database takes the place of the fill step's, so the flow's own final report,
# netlist and GDS merge follow unchanged
$(ECO_BUILD)/mfp.gds: $(ECO_BUILD)/inputs.sha256 $(FLOW_BUILD)/final/mfp.gds
	mkdir -p $(ECO_RESULTS)
	$(SDC_BUILT) > $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/vt_recover.tcl RUN_LOG_NAME_STEM=6_0_vt_recover
	$(ECO_MAKE) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(@D)/
	cp $(ECO_RESULTS)/6_final.gds $@
endif

# vt mix of the final netlist
ECO_NETLIST = $(ECO_BUILD)/6_final.v
vt-mix: $(ECO_BUILD)/mfp.gds
	python3 scripts/vt_mix.py $(ECO_NETLIST)

# each case must fail for its reason: a netlist of mostly SLVT cells, a cell of no flavour, an empty netlist
VT_MIX_CASES = vt_mostly_slvt:TARGET.vt_slvt_pct.fail vt_unknown_flavour:no.known.flavour vt_empty:holds.no.module
vt-mix-negative: $(ECO_BUILD)/mfp.gds
	@mkdir -p $(ECO_BUILD)/check
	@for case in $(VT_MIX_CASES); do \
	  name=$${case%%:*}; reason=$${case#*:}; netlist=$(ECO_BUILD)/check/$$name.v; \
	  sed -f tests/cases/$$name.sed $(ECO_NETLIST) > $$netlist; \
	  if cmp -s $$netlist $(ECO_NETLIST); then echo "$$name: the edit changed nothing"; exit 1; fi; \
	  if python3 scripts/vt_mix.py $$netlist > $(ECO_BUILD)/check/$$name.log 2>&1; then \
	    echo "$$name: the vt mix check passed a bad netlist"; exit 1; fi; \
	  if ! grep -m 2 "$$reason" $(ECO_BUILD)/check/$$name.log; then \
	    echo "$$name: the vt mix check failed without its reason"; cat $(ECO_BUILD)/check/$$name.log; exit 1; fi; \
	  echo "$$name: failed as expected"; \
	done

# leakage at SS by cell class, unit and flavour, from a sign-off power table and its layout's netlist
LEAKAGE_POWER ?= $(SIGNOFF_BUILD)/full/power/instances.tsv
LEAKAGE_NETLIST ?= $(FLOW_BUILD)/final/6_final.v
LEAKAGE_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(REGFILE_LEF)
leakage:
	python3 scripts/leakage_report.py --power $(LEAKAGE_POWER) --netlist $(LEAKAGE_NETLIST) --lef $(LEAKAGE_LEFS)

# the ECO'd layout through its own sign-off, with the release bars, and the project's own checks on it
SIGNOFF_ECO_ARGS ?= --release
# the deck checks a sample of the die's windows in each run, so two more draws cover more of them; they run
# outside make signoff
DRC_SEEDS = 3 4
.PHONY: signoff-eco-run signoff-eco-drc scan-shift-eco fourstate-netlist-eco measure-eco
SIGNOFF_ECO_CONFIG = signoff/$(GRADE)_eco.toml
signoff-eco-run: eco views $(REGFILE_LEF) $(REGFILE_LIB)
	$(SIGNOFF_ALONE) signoff run $(SIGNOFF_ECO_CONFIG) --out $(SIGNOFF_BUILD)/eco -j $(SIGNOFF_JOBS) $(SIGNOFF_ECO_ARGS)
signoff-eco-drc: eco $(REGFILE_LEF) $(REGFILE_LIB)
	for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF_ALONE) signoff run $(SIGNOFF_ECO_CONFIG) --only drc --seed $$seed --out $(SIGNOFF_BUILD)/eco-drc-$$seed \
	    -j $(SIGNOFF_JOBS) || exit 1; \
	done
scan-shift-eco: eco
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_NETLIST)
fourstate-netlist-eco: eco
	$(MAKE) --no-print-directory fourstate-netlist NETLIST=$(ECO_NETLIST)
measure-eco: eco
	$(MEASURE_ECO_ENV) scripts/measure.sh final $(ECO_BUILD)/6_final.def
SIGNOFF_STEPS += signoff-eco-run scan-shift-eco fourstate-netlist-eco measure-eco \
	vt-mix vt-mix-negative views-sdc-negative views-check-negative

# picture of the ECO'd layout
$(ECO_BUILD)/mfp_eco.png: $(ECO_BUILD)/mfp.gds flow/image.tcl
	MFP_IMAGE_DEF=$(CURDIR)/$(ECO_BUILD)/6_final.def MFP_IMAGE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	$(FLOW_MAKE_OPENROAD) run RUN_SCRIPT=$(CURDIR)/flow/image.tcl RUN_LOG_NAME_STEM=image_eco
image: $(ECO_BUILD)/mfp_eco.png
