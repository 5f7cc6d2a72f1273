# video reset flag (release 1.5): release 1.3's patched sources patched again, and the change made as a
# metal-only ECO on release 1.4's final layout from its spare cells
RESETFLAG_BUILD = build/resetflag
RESETFLAG_SRC = $(RESETFLAG_BUILD)/src
RESETFLAG_PATCHES = $(STATUS_PATCHES) eco/resetflag/rtl.patch eco/resetflag/constraints.patch eco/resetflag/tb.patch \
	eco/resetflag/fourstate_tb.patch

.PHONY: resetflag-src
resetflag-src: $(RESETFLAG_SRC)/patched

$(RESETFLAG_BUILD)/source/inputs.sha256: STAGE_INPUTS = $(STATUS_ORIGINALS) $(RESETFLAG_PATCHES)
$(RESETFLAG_BUILD)/source/inputs.sha256: STAGE_SETTINGS =
$(RESETFLAG_SRC)/patched: $(RESETFLAG_BUILD)/source/inputs.sha256
	rm -rf $(RESETFLAG_SRC) $(RESETFLAG_SRC).new
	mkdir -p $(RESETFLAG_SRC).new/rtl $(RESETFLAG_SRC).new/constraints $(RESETFLAG_SRC).new/tb $(RESETFLAG_SRC).new/tools
	cp rtl/*.sv $(RESETFLAG_SRC).new/rtl/
	cp constraints/*.sdc $(RESETFLAG_SRC).new/constraints/
	cp tb/*.sv $(RESETFLAG_SRC).new/tb/
	cp tools/synth.tcl $(RESETFLAG_SRC).new/tools/
	for patch in $(RESETFLAG_PATCHES); do \
	  patch --batch --forward --no-backup-if-mismatch -p1 -d $(RESETFLAG_SRC).new < $$patch || exit 1; \
	done
	! find $(RESETFLAG_SRC).new -name '*.rej' -o -name '*.orig' | grep .
	mv $(RESETFLAG_SRC).new $(RESETFLAG_SRC)
	touch $@

$(addprefix $(RESETFLAG_SRC)/,$(STATUS_ORIGINALS)): $(RESETFLAG_SRC)/patched

ifeq ($(GRADE),mfp_resetflag)
function fourstate fourstate-netlist extra-bench: $(RESETFLAG_SRC)/patched
FOURSTATE_TB = $(RESETFLAG_SRC)/tb/mfp_fourstate_tb.sv
SCAN_SHIFT_ARGS = --uneven
EXTRA_BENCH_FILES = $(addprefix $(RESETFLAG_SRC)/tb/,mfp_model_pkg.sv mfp_tb_pkg.sv mfp_tb.sv)
EXTRA_BENCH_RUNS = status_write:13 status_cycle:14 status_resets:15 flag_cases:16 flag_timing:17 flag_resets:18 flag_host:19 \
	$(BENCH_RUNS)
SYNTH_SCRIPT = $(RESETFLAG_SRC)/tools/synth.tcl
SYNTH_CONSTRAINTS = $(addprefix $(RESETFLAG_SRC)/,$(wildcard constraints/*.sdc))
$(SYNTH_BUILD)/inputs.sha256: $(RESETFLAG_SRC)/patched
endif

ifeq ($(GRADE),mfp_resetflag)
# release 1.4's final layout, from the same checkout
RESETFLAG_BASE = build/spare/eco
$(RESETFLAG_BASE)/mfp.gds: FORCE
	$(MAKE) --no-print-directory GRADE=mfp_spare eco

# the new scan hops' hold in shift at FF, with the change connected and not routed, which must be met before routing
RESETFLAG_HOPS_RUN = MFP_RESETFLAG_SHIFT_SDC=$(CURDIR)/$(CONSTRAINTS)/mfp_shift.sdc \
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/resetflag/hop_timing.tcl RUN_LOG_NAME_STEM=6_0_resetflag_hops

# The mapping onto release 1.4's spares is derived from the template for the release 1.4 at hand: each existing
# signal by its function of named registers, each new flop's leaf and chain link by its neighbours. It is written
# back into the checkout when it differs, so that a rebuilt release 1.4 gets its own, which is then committed.
RESETFLAG_MAPPING = eco/resetflag/mapping.json
RESETFLAG_DERIVE = $(RESETFLAG_BUILD)/mapping
$(RESETFLAG_DERIVE)/inputs.sha256: STAGE_INPUTS = $(RESETFLAG_BASE)/6_final.v $(RESETFLAG_BASE)/6_final.def \
	$(SYNTH_NETLIST) eco/resetflag/mapping_template.json eco/resetflag/derive_mapping.py eco/status/netlist_patch.py
$(RESETFLAG_DERIVE)/inputs.sha256: STAGE_SETTINGS =
$(RESETFLAG_DERIVE)/inputs.sha256: $(RESETFLAG_BASE)/mfp.gds $(SYNTH_NETLIST)
$(RESETFLAG_DERIVE)/derived: $(RESETFLAG_DERIVE)/inputs.sha256
	python3 eco/resetflag/derive_mapping.py --template eco/resetflag/mapping_template.json \
	  --base $(RESETFLAG_BASE)/6_final.v --def $(RESETFLAG_BASE)/6_final.def --reference $(SYNTH_NETLIST) \
	  --out $(@D)/mapping.json --report $(@D)/report.txt > $(@D)/derive.log 2>&1 || { tail -n 20 $(@D)/derive.log; exit 1; }
	grep -h "^check:\|^chain spread\|^used" $(@D)/report.txt
	cmp -s $(@D)/mapping.json $(RESETFLAG_MAPPING) || { cp $(@D)/mapping.json $(RESETFLAG_MAPPING); \
	  echo "$(RESETFLAG_MAPPING) rewritten for this release 1.4"; }
	touch $@
.PHONY: resetflag-mapping resetflag-mapping-negative
resetflag-mapping: $(RESETFLAG_DERIVE)/derived

# each edited template must fail for its reason: the take gate reading the held bit uninverted, the flag's clock
# taken from a window register, whose leaf is behind a clock gate, no spare inverter for the split of a gate that
# the change shares with other registers, whose loads need both polarities, a reach shorter than the spares' wires,
# and both ways of reading bit 5 given an address decode that no net computes. The split case applies only where
# the mapping derived for the release 1.4 at hand splits a gate, and says so where it does not
RESETFLAG_MAPPING_CASES = \
	take_bit5_uninverted:'[s for s in t["spares"] if s["pins"].get("Y") == "status_take"][0]["pins"].update(A1="status_bits5")':differ.from.the.synthesized.patched.RTL \
	flag_clock_gated:'[s for s in t["spares"] if s.get("register") == "u_cfg_cdc.status_flag"][0].update(clock_of="u_window.position[0].reference[0].block[0].entry[0].value[0]")':comes.from.gate \
	split_without_inverter:'t.update(inverters=[])':need.both.polarities,.and.no.spare.inverter \
	reach_too_short:'t.update(reach_um=8.0)':farther.than.8.0.um \
	read_decode_missing:'t["roles"].update(address_0a="{u_cfg_node.address[7]} ^ {u_cfg_cdc.status_seen}", address_08_to_0b="{u_cfg_node.address[7]} ^ {u_cfg_cdc.status_seen}")':serves.any.option
resetflag-mapping-negative: $(RESETFLAG_DERIVE)/derived
	@mkdir -p $(RESETFLAG_DERIVE)/check
	@for case in $(RESETFLAG_MAPPING_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; edit=$${rest%:*}; reason=$${rest##*:}; out=$(RESETFLAG_DERIVE)/check/$$name; \
	  if [ $$name = split_without_inverter ] && ! grep -q " split onto " $(RESETFLAG_DERIVE)/derive.log; then \
	    echo "$$name: not applicable, the mapping derived for this release 1.4 splits no gate"; continue; fi; \
	  python3 -c "import json, sys; t = json.load(open(sys.argv[1])); $$edit; json.dump(t, open(sys.argv[2], 'w'), indent=1)" \
	    eco/resetflag/mapping_template.json $$out.json || exit 1; \
	  if cmp -s $$out.json eco/resetflag/mapping_template.json; then echo "$$name: the edit changed nothing"; exit 1; fi; \
	  if python3 eco/resetflag/derive_mapping.py --template $$out.json --base $(RESETFLAG_BASE)/6_final.v \
	      --def $(RESETFLAG_BASE)/6_final.def --reference $(SYNTH_NETLIST) --out $$out.mapping.json > $$out.log 2>&1; then \
	    echo "$$name: the mapping was derived from a bad template"; exit 1; fi; \
	  if ! grep -m 1 "^derive_mapping: error: .*$$reason" $$out.log; then \
	    echo "$$name: the derivation failed without its reason"; tail -n 5 $$out.log; exit 1; fi; \
	  echo "$$name: failed as expected"; \
	done

# the change on release 1.4's database, then the flow's final report and GDS merge
export MFP_RESETFLAG_DB = $(CURDIR)/$(RESETFLAG_BASE)/6_final.odb
export MFP_RESETFLAG_MAPPING = $(CURDIR)/$(RESETFLAG_MAPPING)
ECO_INPUTS = $(RESETFLAG_BASE)/6_final.def $(RESETFLAG_MAPPING) eco/resetflag/resetflag.mk \
	eco/resetflag/apply_mapping.tcl eco/resetflag/connect_mapping.tcl eco/resetflag/hop_timing.tcl \
	$(CONSTRAINTS)/mfp.sdc $(CONSTRAINTS)/mfp_func.sdc $(CONSTRAINTS)/mfp_shift.sdc
$(ECO_BUILD)/inputs.sha256: STAGE_INPUTS = $(ECO_INPUTS)
$(ECO_BUILD)/inputs.sha256: $(RESETFLAG_BASE)/mfp.gds $(RESETFLAG_SRC)/patched $(RESETFLAG_DERIVE)/derived

$(ECO_BUILD)/mfp.gds: $(ECO_BUILD)/inputs.sha256
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	$(SDC_BUILT) > $(ECO_RESULTS)/6_1_fill.sdc
	$(RESETFLAG_HOPS_RUN)
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/resetflag/apply_mapping.tcl RUN_LOG_NAME_STEM=6_0_resetflag
	$(ECO_MAKE) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(@D)/
	cp $(ECO_RESULTS)/6_final.gds $@
	cat $(ECO_BUILD)/reports/asap7/mfp/eco/resetflag_eco.rpt
endif

ifeq ($(GRADE),mfp_resetflag)
EQ_ECO_NEGATIVE_CASE = resetflag_take_gate
MEASURE_ECO_ENV = MFP_GRADE=mfp_resetflag MFP_MEASURE_SDC=$(CURDIR)/$(CONSTRAINTS)/mfp_func.sdc \
	MFP_MEASURE_OUT=$(CURDIR)/$(RESETFLAG_BUILD)/measure/final-eco

# the spare map of release 1.5, a hand-off view rebuilt from the final layout before sign-off compares it
RESETFLAG_MAP = $(RESETFLAG_BUILD)/views/spare_map.csv
RESETFLAG_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
RESETFLAG_MAP_ARGS = --plan $(SPARE_PLAN) --lef $(RESETFLAG_LEFS) --mapping $(RESETFLAG_MAPPING) \
	--start-def $(RESETFLAG_BASE)/6_final.def
.PHONY: resetflag-map resetflag-map-negative resetflag-goal resetflag-goal-negative
resetflag-map: $(ECO_BUILD)/mfp.gds $(SPARE_PLAN)
	python3 scripts/spare_map.py --def $(ECO_BUILD)/6_final.def --out $(RESETFLAG_MAP) $(RESETFLAG_MAP_ARGS)
# sign-off compares the layout with the level's synthesized netlist, which nothing else before it builds
signoff-eco-run: resetflag-map $(SYNTH_NETLIST)

# each case must fail for its reason: an unused spare's input moved onto a design net, a used spare's pin moved
# onto another net than the mapping's
RESETFLAG_MAP_CASES = resetflag_map_unused_input:spare_ring_2_AOI22xp5_1.input.A1.is.on \
	resetflag_map_used_pin:the.used.spare.spare_ring_2_SDFHx1_2.*pin.D.is.on.*the.mapping.states.status_flag_next
resetflag-map-negative: $(ECO_BUILD)/mfp.gds $(SPARE_PLAN)
	@mkdir -p $(ECO_BUILD)/check
	@for case in $(RESETFLAG_MAP_CASES); do \
	  name=$${case%%:*}; reason=$${case#*:}; def=$(ECO_BUILD)/check/$$name.def; \
	  sed -f tests/cases/$$name.sed $(ECO_BUILD)/6_final.def > $$def; \
	  if cmp -s $$def $(ECO_BUILD)/6_final.def; then echo "$$name: the edit changed nothing"; exit 1; fi; \
	  if python3 scripts/spare_map.py --def $$def $(RESETFLAG_MAP_ARGS) > $(ECO_BUILD)/check/$$name.log 2>&1; then \
	    echo "$$name: the spare map passed a bad layout"; exit 1; fi; \
	  if ! grep -m 2 "^FAULT $$reason" $(ECO_BUILD)/check/$$name.log; then \
	    echo "$$name: the spare map failed without its reason"; cat $(ECO_BUILD)/check/$$name.log; exit 1; fi; \
	  echo "$$name: failed as expected"; \
	done

# the leakage ceiling from the sign-off run's power table, which the configuration's goal must equal; it must fail
# on a configuration whose goal is 1e-7 mW looser
RESETFLAG_RELEASE_LEAKAGE_MW = 0.8482753424868569
RESETFLAG_GOAL_ARGS = --plan $(SPARE_PLAN) --mapping $(RESETFLAG_MAPPING) \
	--power $(SIGNOFF_BUILD)/eco/power/instances.tsv --release-mw $(RESETFLAG_RELEASE_LEAKAGE_MW)
resetflag-goal: $(SPARE_PLAN)
	python3 eco/resetflag/leakage_goal.py $(RESETFLAG_GOAL_ARGS) --signoff-config signoff/mfp_resetflag_eco.toml
resetflag-goal-negative: $(SPARE_PLAN)
	@mkdir -p $(ECO_BUILD)/check
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text, count = re.subn(r"(?m)^max = ([0-9.]+)$$", lambda m: "max = %.7f" % (float(m.group(1)) + 1e-7), text); \
	  sys.exit(1) if count != 1 else open(sys.argv[2], "w").write(text)' \
	  signoff/mfp_resetflag_eco.toml $(ECO_BUILD)/check/goal_loose.toml
	@if python3 eco/resetflag/leakage_goal.py $(RESETFLAG_GOAL_ARGS) --signoff-config $(ECO_BUILD)/check/goal_loose.toml \
	    > $(ECO_BUILD)/check/goal_loose.log 2>&1; then echo "the ceiling check passed a looser goal"; exit 1; fi
	@grep -m 1 "^FAULT .*sets the leakage goal at" $(ECO_BUILD)/check/goal_loose.log \
	  || { echo "the ceiling check failed without its reason"; cat $(ECO_BUILD)/check/goal_loose.log; exit 1; }
	@echo "goal_loose: failed as expected"

# worst paths through the used spares, the renamed flops and the rewired cells, on the level's sign-off run, and
# each new scan hop by the scan input that ends it
RESETFLAG_HOPS = $(shell python3 -c 'import json; mapping = json.load(open("$(RESETFLAG_MAPPING)")); \
	names = [spare["register"] + "/SI" for spare in mapping["spares"] if "register" in spare] \
	+ [change["instance"] + "/SI" for change in mapping["rewired"] if change["pin"] == "SI"]; \
	print(" ".join(name.replace("[", "\\[").replace("]", "\\]") for name in names))')
RESETFLAG_NEW_CELLS = $(shell python3 -c 'import json; mapping = json.load(open("$(RESETFLAG_MAPPING)")); \
	print(" ".join(sorted({spare.get("register", spare["instance"]).replace("[", "\\[").replace("]", "\\]") for spare in mapping["spares"]} \
	| {change["instance"].replace("[", "\\[").replace("]", "\\]") for change in mapping["rewired"]})))')
.PHONY: resetflag-paths
resetflag-paths:
	mkdir -p $(RESETFLAG_BUILD)/paths
	for mode in func shift; do for corner in SS FF; do \
	  MFP_PATHS_RUN=$(SIGNOFF_BUILD)/eco MFP_PATHS_MODE=$$mode MFP_PATHS_CORNER=$$corner MFP_PATHS_KIT=$(ASAP7_LIB) \
	  MFP_PATHS_REGFILE_LIB=$(REGFILE_LIB) MFP_PATHS_OUT=$(RESETFLAG_BUILD)/paths MFP_PATHS_CELLS='$(RESETFLAG_NEW_CELLS)' \
	  MFP_PATHS_HOPS='$(RESETFLAG_HOPS)' \
	  sta -no_splash -threads 2 -exit scripts/eco_paths.tcl > $(RESETFLAG_BUILD)/paths/$${mode}_$$corner.log 2>&1 \
	  || { tail -n 5 $(RESETFLAG_BUILD)/paths/$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(RESETFLAG_BUILD)/paths/*_SS.txt $(RESETFLAG_BUILD)/paths/*_FF.txt

# the project's checks that take a spare flop by its name must still fail on release 1.4's cases
include eco/spare/checks.mk

SIGNOFF_STEPS = resetflag-mapping-negative signoff-eco-run resetflag-goal resetflag-goal-negative \
	equiv-eco equiv-eco-negative equiv-eco-synth equiv-eco-synth-negative extra-bench resetflag-bench-negative \
	resetflag-random-start resetflag-unit resetflag-unit-negative \
	scan-shift-eco fourstate \
	fourstate-flag-negative fourstate-netlist-eco measure-eco vt-mix vt-mix-negative views-sdc-negative \
	views-check-negative resetflag-map-negative spare-floorplan spare-floorplan-negative spare-scan-negative \
	spare-fourstate-negative spare-measure-negative
endif

# unit bench of the write's vclk side with the flag, on the patched copy, and the mutants of the flag's vclk
# logic (tests/cases), each of which the bench must fail; the ring node's mutants are left to the block bench
RESETFLAG_UNIT_MUTANTS = reset_clear take_bit5_dropped take_bit5_inverted take_flag_dropped take_flag_inverted \
	take_wrong_bit take_and take_every_cycle count_on_apply error_on_apply not_cleared cleared_on_refusal
RESETFLAG_UNIT_CASES = $(foreach name,$(RESETFLAG_UNIT_MUTANTS),mutant_flag_$(name):mfp_cfg_cdc.sv:mfp_cfg_cdc_flag) \
	flag_reset_removed:mfp_cfg_cdc.sv:mfp_cfg_cdc_flag
.PHONY: resetflag-unit resetflag-unit-negative
resetflag-unit: $(RESETFLAG_SRC)/patched
	$(MAKE) -C tests/unit RTL=$(CURDIR)/$(RESETFLAG_SRC)/rtl BUILD=$(CURDIR)/$(RESETFLAG_BUILD)/unit BENCHES=mfp_cfg_cdc_flag
resetflag-unit-negative: $(RESETFLAG_SRC)/patched
	$(MAKE) -C tests/unit RTL=$(CURDIR)/$(RESETFLAG_SRC)/rtl BUILD=$(CURDIR)/$(RESETFLAG_BUILD)/unit \
	  NEGATIVE_CASES="$(RESETFLAG_UNIT_CASES)" negative

# the four-state run must fail on a copy whose video reset flag has no reset
RESETFLAG_FOURSTATE_NEGATIVE = $(SIM_BUILD)/fourstate_flag_negative
.PHONY: fourstate-flag-negative
fourstate-flag-negative: $(RESETFLAG_SRC)/patched
	mkdir -p $(RESETFLAG_FOURSTATE_NEGATIVE)/rtl
	sed -f tests/cases/flag_reset_removed.sed $(RESETFLAG_SRC)/rtl/mfp_cfg_cdc.sv \
	  > $(RESETFLAG_FOURSTATE_NEGATIVE)/rtl/mfp_cfg_cdc.sv
	@if cmp -s $(RESETFLAG_SRC)/rtl/mfp_cfg_cdc.sv $(RESETFLAG_FOURSTATE_NEGATIVE)/rtl/mfp_cfg_cdc.sv; then \
	  echo "the edit changed nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory fourstate SIM_BUILD=$(RESETFLAG_FOURSTATE_NEGATIVE) \
	    RTL_FILES="$(patsubst $(RESETFLAG_SRC)/rtl/mfp_cfg_cdc.sv,$(RESETFLAG_FOURSTATE_NEGATIVE)/rtl/mfp_cfg_cdc.sv,$(RTL_FILES))" \
	    > $(RESETFLAG_FOURSTATE_NEGATIVE)/make.log 2>&1; then \
	  echo "the four-state simulation passed a video reset flag without reset"; exit 1; fi
	@grep -m 3 "ring_out_data .*X" $(RESETFLAG_FOURSTATE_NEGATIVE)/make.log \
	  || { echo "the four-state simulation failed without its reason"; tail -n 20 $(RESETFLAG_FOURSTATE_NEGATIVE)/make.log; exit 1; }
	@echo "flag_reset_removed: failed as expected"

# the mutants of the ring node's part of the change, which the unit bench cannot reach, each of which the patched
# bench's flag runs must fail (tests/cases, name:file)
RESETFLAG_BENCH_CASES = mutant_flag_held_bit_not_loaded:mfp_cfg_node.sv mutant_flag_held_bit_one:mfp_cfg_node.sv \
	mutant_flag_masked_while_busy:mfp_cfg_node.sv mutant_flag_not_synchronized:mfp_cfg_node.sv \
	mutant_flag_sync_swapped:mfp_cfg_node.sv mutant_flag_delay_stopped:mfp_cfg_node.sv \
	mutant_flag_read_bit_six:mfp_cfg_node.sv mutant_flag_read_from_sync:mfp_cfg_node.sv \
	mutant_flag_change_dropped:mfp_cfg_node.sv
RESETFLAG_BENCH_RUNS = flag_cases:16 flag_timing:17 flag_resets:18 flag_host:19
.PHONY: resetflag-bench-negative
resetflag-bench-negative: $(RESETFLAG_SRC)/patched
	@for case in $(RESETFLAG_BENCH_CASES); do \
	  name=$${case%%:*}; file=$${case#*:}; folder=$(SIM_BUILD)/bench_negative/$$name; \
	  mkdir -p $$folder/rtl; \
	  sed -f tests/cases/$$name.sed $(RESETFLAG_SRC)/rtl/$$file > $$folder/rtl/$$file; \
	  if cmp -s $(RESETFLAG_SRC)/rtl/$$file $$folder/rtl/$$file; then echo "$$name: the edit changed nothing"; exit 1; fi; \
	  files=; for source in $(RTL_FILES); do \
	    case $$source in */$$file) files="$$files $$folder/rtl/$$file" ;; *) files="$$files $$source" ;; esac; \
	  done; \
	  if $(MAKE) --no-print-directory extra-bench SIM_BUILD=$$folder EXTRA_BENCH_RUNS="$(RESETFLAG_BENCH_RUNS)" \
	      RTL_FILES="$$files" > $$folder/make.log 2>&1; then \
	    echo "$$name: the flag runs passed a mutant"; exit 1; fi; \
	  echo "$$name: caught by $$(grep -c '^FAIL' $$folder/make.log) of 4 runs ($$(grep '^FAIL' $$folder/make.log | cut -d' ' -f2 | tr '\n' ' '))"; \
	done

# the resets' run from three random start states of every register, and its failing case: a flag without reset
RESETFLAG_START_SEEDS = 1 2 3
.PHONY: resetflag-random-start
resetflag-random-start: $(RESETFLAG_SRC)/patched
	@for seed in $(RESETFLAG_START_SEEDS); do \
	  $(MAKE) --no-print-directory extra-bench SIM_BUILD=$(SIM_BUILD)/random_start_$$seed \
	    EXTRA_BENCH_RUNS=flag_resets:18 START_STATE_SEED=$$seed || exit 1; \
	done
	@mkdir -p $(SIM_BUILD)/random_start_negative/rtl
	@sed -f tests/cases/flag_reset_removed.sed $(RESETFLAG_SRC)/rtl/mfp_cfg_cdc.sv \
	  > $(SIM_BUILD)/random_start_negative/rtl/mfp_cfg_cdc.sv
	@if $(MAKE) --no-print-directory extra-bench SIM_BUILD=$(SIM_BUILD)/random_start_negative \
	    EXTRA_BENCH_RUNS=flag_resets:18 START_STATE_SEED=1 \
	    RTL_FILES="$(patsubst $(RESETFLAG_SRC)/rtl/mfp_cfg_cdc.sv,$(SIM_BUILD)/random_start_negative/rtl/mfp_cfg_cdc.sv,$(RTL_FILES))" \
	    > $(SIM_BUILD)/random_start_negative/make.log 2>&1; then \
	  echo "flag_reset_removed: the random start passed a flag without reset"; exit 1; fi
	@grep -m 1 "expected 20" $(SIM_BUILD)/random_start_negative/extra_bench/flag_resets.log \
	  || { echo "flag_reset_removed: the run failed without its reason"; tail -n 20 $(SIM_BUILD)/random_start_negative/make.log; exit 1; }
	@echo "flag_reset_removed: failed as expected from a random start"
