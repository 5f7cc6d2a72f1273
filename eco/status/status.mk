# status clear change (release 1.3): patched copies of release 1.0's sources, and the change made as a
# functional ECO on release 1.0's ECO'd layout
STATUS_BUILD = build/status
STATUS_SRC = $(STATUS_BUILD)/src
STATUS_PATCHES = eco/status/rtl.patch eco/status/constraints.patch $(BENCH_PATCHES) eco/status/tb.patch eco/status/fourstate_tb.patch
STATUS_ORIGINALS = $(sort $(wildcard rtl/*.sv constraints/*.sdc tb/*.sv)) tools/synth.tcl

.PHONY: status-src
status-src: $(STATUS_SRC)/patched

# the copy is written anew when a source or a patch changes; a patch that does not apply cleanly stops the build.
# The stamp takes no settings: inherited from synthesis, whose prerequisite it is, they would make it differ by the
# target that asked for it, and the copy would be written again under a level that reads it
$(STATUS_BUILD)/source/inputs.sha256: STAGE_INPUTS = $(STATUS_ORIGINALS) $(STATUS_PATCHES)
$(STATUS_BUILD)/source/inputs.sha256: STAGE_SETTINGS =
$(STATUS_SRC)/patched: $(STATUS_BUILD)/source/inputs.sha256
	rm -rf $(STATUS_SRC) $(STATUS_SRC).new
	mkdir -p $(STATUS_SRC).new/rtl $(STATUS_SRC).new/constraints $(STATUS_SRC).new/tb $(STATUS_SRC).new/tools
	cp rtl/*.sv $(STATUS_SRC).new/rtl/
	cp constraints/*.sdc $(STATUS_SRC).new/constraints/
	cp tb/*.sv $(STATUS_SRC).new/tb/
	cp tools/synth.tcl $(STATUS_SRC).new/tools/
	for patch in $(STATUS_PATCHES); do \
	  patch --batch --forward --no-backup-if-mismatch -p1 -d $(STATUS_SRC).new < $$patch || exit 1; \
	done
	! find $(STATUS_SRC).new -name '*.rej' -o -name '*.orig' | grep .
	mv $(STATUS_SRC).new $(STATUS_SRC)
	touch $@

$(addprefix $(STATUS_SRC)/,$(STATUS_ORIGINALS)): $(STATUS_SRC)/patched

# the spare level has release 1.3's function, so it reads the same patched copy
ifneq ($(filter mfp_status mfp_spare,$(GRADE)),)
function fourstate fourstate-netlist: $(STATUS_SRC)/patched
FOURSTATE_TB = $(STATUS_SRC)/tb/mfp_fourstate_tb.sv
# the new registers joined the chain nearest them, so the chains are held to the 5% balance, not to an even split
SCAN_SHIFT_ARGS = --uneven
endif

ifeq ($(GRADE),mfp_status)
# the status write's directed cases, a bench of their own in sign-off, since the locked bench fills the twelve runs
extra-bench: $(STATUS_SRC)/patched
EXTRA_BENCH_FILES = $(addprefix $(STATUS_SRC)/tb/,mfp_model_pkg.sv mfp_tb_pkg.sv mfp_tb.sv)
EXTRA_BENCH_RUNS = status_write:13 status_cycle:14 status_resets:15 $(BENCH_RUNS)
SYNTH_SCRIPT = $(STATUS_SRC)/tools/synth.tcl
SYNTH_CONSTRAINTS = $(addprefix $(STATUS_SRC)/,$(wildcard constraints/*.sdc))
$(SYNTH_BUILD)/inputs.sha256: $(STATUS_SRC)/patched

# release 1.0's ECO'd layout and netlist, from the same checkout
STATUS_BASE = build/eco
$(STATUS_BASE)/mfp.gds: FORCE
	$(MAKE) --no-print-directory GRADE=mfp eco

# the netlist patch: the changed cones of the patched netlist, cut at shared registers and proved-equal nets
STATUS_PATCH = $(STATUS_BUILD)/patch
STATUS_PATCH_INPUTS = $(STATUS_BASE)/6_final.v $(SYNTH_NETLIST) eco/status/netlist_patch.py
$(STATUS_PATCH)/inputs.sha256: STAGE_INPUTS = $(STATUS_PATCH_INPUTS)
$(STATUS_PATCH)/inputs.sha256: $(STATUS_BASE)/mfp.gds $(SYNTH_NETLIST)
# endpoints outside the change that the solver leaves undecided pass as unchanged here, and the ECO'd netlist's
# equivalence proof (make equiv-eco, and sign-off's) then settles every endpoint
$(STATUS_PATCH)/patch.json: $(STATUS_PATCH)/inputs.sha256
	rm -f $@ && mkdir -p $(@D)
	python3 eco/status/netlist_patch.py --unproved-ok --base $(STATUS_BASE)/6_final.v --new $(SYNTH_NETLIST) \
	  --out $(@D) > $(@D)/patch.log 2>&1 || { rm -f $@; tail -n 30 $(@D)/patch.log; exit 1; }
	cat $(@D)/summary.txt

# the ECO: the patch placed, repaired and routed on the released database, then the flow's final report and GDS merge
export MFP_STATUS_DB = $(CURDIR)/$(STATUS_BASE)/6_final.odb
export MFP_STATUS_PATCH = $(CURDIR)/$(STATUS_PATCH)/patch.json
export MFP_STATUS_MODES = func $(CURDIR)/$(CONSTRAINTS)/mfp_func.sdc shift $(CURDIR)/$(CONSTRAINTS)/mfp_shift.sdc \
	layout $(CURDIR)/$(SDC)
ECO_INPUTS = $(STATUS_PATCH)/inputs.sha256 $(STATUS_PATCH)/patch.json eco/status/status.mk eco/status/apply_patch.tcl \
	$(CONSTRAINTS)/mfp.sdc $(CONSTRAINTS)/mfp_func.sdc $(CONSTRAINTS)/mfp_shift.sdc
$(ECO_BUILD)/inputs.sha256: STAGE_INPUTS = $(ECO_INPUTS)
$(ECO_BUILD)/inputs.sha256: $(STATUS_PATCH)/patch.json

$(ECO_BUILD)/mfp.gds: $(ECO_BUILD)/inputs.sha256
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	$(SDC_BUILT) > $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/status/apply_patch.tcl RUN_LOG_NAME_STEM=6_0_status
	$(ECO_MAKE) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(@D)/
	cp $(ECO_RESULTS)/6_final.gds $@

# the project's own checks of the level; its sign-off runs the function checks on the patched sources
MEASURE_ECO_ENV = MFP_GRADE=mfp_status MFP_MEASURE_SDC=$(CURDIR)/$(CONSTRAINTS)/mfp_func.sdc \
	MFP_MEASURE_OUT=$(CURDIR)/$(STATUS_BUILD)/measure/final-eco
SIGNOFF_STEPS = signoff-eco-run equiv-eco equiv-eco-negative extra-bench status-unit status-unit-negative scan-shift-eco fourstate fourstate-status-negative fourstate-netlist-eco measure-eco \
	vt-mix vt-mix-negative views-sdc-negative views-check-negative
endif

# the four-state run must fail on a copy whose refused bit has no reset
STATUS_FOURSTATE_NEGATIVE = $(SIM_BUILD)/fourstate_negative
.PHONY: fourstate-status-negative
fourstate-status-negative: $(STATUS_SRC)/patched
	mkdir -p $(STATUS_FOURSTATE_NEGATIVE)/rtl
	sed -f tests/cases/status_refused_reset_removed.sed $(STATUS_SRC)/rtl/mfp_cfg_node.sv \
	  > $(STATUS_FOURSTATE_NEGATIVE)/rtl/mfp_cfg_node.sv
	@if cmp -s $(STATUS_SRC)/rtl/mfp_cfg_node.sv $(STATUS_FOURSTATE_NEGATIVE)/rtl/mfp_cfg_node.sv; then \
	  echo "the edit changed nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory fourstate SIM_BUILD=$(STATUS_FOURSTATE_NEGATIVE) \
	    RTL_FILES="$(patsubst $(STATUS_SRC)/rtl/mfp_cfg_node.sv,$(STATUS_FOURSTATE_NEGATIVE)/rtl/mfp_cfg_node.sv,$(RTL_FILES))" \
	    > $(STATUS_FOURSTATE_NEGATIVE)/make.log 2>&1; then \
	  echo "the four-state simulation passed a refused bit without reset"; exit 1; fi
	@grep -m 3 "ring_out_data .*X" $(STATUS_FOURSTATE_NEGATIVE)/make.log \
	  || { echo "the four-state simulation failed without its reason"; tail -n 20 $(STATUS_FOURSTATE_NEGATIVE)/make.log; exit 1; }
	@echo "status_refused_reset_removed: failed as expected"

# worst paths through the new cells and registers, and from the ring inputs, on the level's sign-off run
STATUS_NEW_CELLS = eco_* u_cfg_node.status_* u_cfg_cdc.status_* u_cfg_cdc.u_status_request_sync.* u_cfg_node.u_status_sync.*6*
.PHONY: eco-paths
eco-paths:
	mkdir -p $(STATUS_BUILD)/paths
	for mode in func shift; do for corner in SS FF; do \
	  MFP_PATHS_RUN=$(STATUS_BUILD)/signoff/eco MFP_PATHS_MODE=$$mode MFP_PATHS_CORNER=$$corner MFP_PATHS_KIT=$(ASAP7_LIB) \
	  MFP_PATHS_REGFILE_LIB=$(REGFILE_LIB) MFP_PATHS_OUT=$(STATUS_BUILD)/paths MFP_PATHS_CELLS="$(STATUS_NEW_CELLS)" \
	  sta -no_splash -threads 2 -exit scripts/eco_paths.tcl > $(STATUS_BUILD)/paths/$${mode}_$$corner.log 2>&1 \
	  || { tail -n 5 $(STATUS_BUILD)/paths/$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(STATUS_BUILD)/paths/*_SS.txt $(STATUS_BUILD)/paths/*_FF.txt

# unit bench of the write's vclk side on the patched copy, where a drop and an order event can enter in one
# cycle, and the mutants of that logic which the block's ports cannot tell apart (tests/cases), each of which the
# bench must fail
STATUS_UNIT_CASES = mutant_status_order_event_lost:mfp_cfg_cdc.sv:mfp_cfg_cdc_status \
	mutant_status_count_taken_all:mfp_cfg_cdc.sv:mfp_cfg_cdc_status
.PHONY: status-unit status-unit-negative
status-unit: $(STATUS_SRC)/patched
	$(MAKE) -C tests/unit RTL=$(CURDIR)/$(STATUS_SRC)/rtl BUILD=$(CURDIR)/$(STATUS_BUILD)/unit BENCHES=mfp_cfg_cdc_status
status-unit-negative: $(STATUS_SRC)/patched
	$(MAKE) -C tests/unit RTL=$(CURDIR)/$(STATUS_SRC)/rtl BUILD=$(CURDIR)/$(STATUS_BUILD)/unit \
	  NEGATIVE_CASES="$(STATUS_UNIT_CASES)" negative
