# scan shift and four-state simulation
FLOW_HOME ?= /opt/orfs/flow
SIM_BUILD = $(GRADE_BUILD)/sim
SIM_THREADS = 4
SIM_SEED ?= 1
SIM_LIMIT_S = 120
# an ECO's chains are held to the balance alone (--uneven), others to an even split
SCAN_SHIFT_ARGS ?=
CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
MACRO_MODEL = macros/fakeregfile_128x64.sv
POPPY = timeout $(SIM_LIMIT_S) poppy sim -nospecify --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# the grade's placed netlist unless NETLIST is given on the command line
SCAN_NETLIST = $(PLACED_NETLIST)
ifeq ($(origin NETLIST),command line)
SCAN_NETLIST = $(NETLIST)
endif

.PHONY: scan-shift scan-shift-negative fourstate fourstate-negative fourstate-netlist

# chain trace and shift of netlist $(1) in folder $(2)
define scan_run
	@test -f $(1) || { echo "scan shift: no netlist $(1)"; exit 1; }
	mkdir -p $(2)
	python3 scripts/scan_shift.py --netlist $(1) --cells $(CELL_MODELS) --macro $(MACRO_MODEL) $(SCAN_SHIFT_ARGS) --out $(2)
	cd $(2) && $(POPPY) -f files.f --top scan_shift_tb > run.log 2>&1; status=$$?; cat run.log; exit $$status
endef

scan-shift:
	$(call scan_run,$(SCAN_NETLIST),$(SIM_BUILD)/scan)

# each case must fail, a cut link in the trace and a flop that leaves shift mode in the simulation
SCAN_CASES = scan_link_cut:FAULT scan_enable_low:scan_out.is.*expected
scan-shift-negative:
	@test -f $(SCAN_NETLIST) || { echo "scan shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	@for case in $(SCAN_CASES); do \
	  name=$${case%%:*}; reason=$${case#*:}; folder=$(SIM_BUILD)/negative/$$name; \
	  mkdir -p $$folder; \
	  sed -f tests/cases/$$name.sed $(SCAN_NETLIST) > $$folder/mfp_placed.v; \
	  if cmp -s $$folder/mfp_placed.v $(SCAN_NETLIST); then echo "$$name: the edit changed nothing"; exit 1; fi; \
	  if $(MAKE) --no-print-directory scan-shift NETLIST=$$folder/mfp_placed.v SIM_BUILD=$(SIM_BUILD)/negative/$$name \
	     > $$folder/make.log 2>&1; then \
	    echo "$$name: the scan shift check passed a broken netlist"; exit 1; fi; \
	  if ! grep -m 3 "$$reason" $$folder/make.log; then \
	    echo "$$name: the scan shift check failed without its reason"; tail -n 20 $$folder/make.log; exit 1; fi; \
	  echo "$$name: failed as expected"; \
	done

# the rtl from an unknown state through both resets, in three orders
FOURSTATE_ORDERS = overlap vclk_first ring_first
FOURSTATE_TB ?= tb/mfp_fourstate_tb.sv
FOURSTATE_CELLS = $(filter %_SEQ_RVT_TT_220101.v %_INVBUF_RVT_TT_201020.v %_AO_RVT_TT_201020.v,$(CELL_MODELS))

# rtl files $(1), logs in folder $(2)
define fourstate_run
	mkdir -p $(2)
	@failed=0; for order in $(FOURSTATE_ORDERS); do \
	  $(POPPY) --timescale 1ns/1ps $(FOURSTATE_CELLS) $(MACRO_MODEL) $(1) $(FOURSTATE_TB) \
	    --top mfp_fourstate_tb +order=$$order > $(2)/$$order.log 2>&1 || failed=$$((failed + 1)); \
	  grep -m 3 "^ERROR" $(2)/$$order.log; grep -E "^(FATAL|fourstate)" $(2)/$$order.log; \
	done; \
	test $$failed -eq 0
endef

fourstate:
	$(call fourstate_run,$(RTL_FILES),$(SIM_BUILD)/fourstate)

# a copy of the response queue without the reset of its count
fourstate-negative:
	mkdir -p $(SIM_BUILD)/fourstate_negative/rtl
	sed -f tests/cases/queue_count_reset_removed.sed rtl/mfp_read.sv > $(SIM_BUILD)/fourstate_negative/rtl/mfp_read.sv
	@if cmp -s rtl/mfp_read.sv $(SIM_BUILD)/fourstate_negative/rtl/mfp_read.sv; then echo "the edit changed nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory fourstate SIM_BUILD=$(SIM_BUILD)/fourstate_negative \
	    RTL_FILES="$(patsubst rtl/mfp_read.sv,$(SIM_BUILD)/fourstate_negative/rtl/mfp_read.sv,$(RTL_FILES))" \
	    > $(SIM_BUILD)/fourstate_negative/make.log 2>&1; then \
	  echo "the four-state simulation passed a queue count without reset"; exit 1; fi
	@grep -m 3 "rsp_valid x" $(SIM_BUILD)/fourstate_negative/make.log \
	  || { echo "the four-state simulation failed without its reason"; tail -n 20 $(SIM_BUILD)/fourstate_negative/make.log; exit 1; }
	@echo "queue_count_reset_removed: failed as expected"

# the same bench on a netlist, where a register that the rtl leaves unknown is not hidden by its if statements
fourstate-netlist:
	@test -f $(SCAN_NETLIST) || { echo "fourstate: no netlist $(SCAN_NETLIST)"; exit 1; }
	mkdir -p $(SIM_BUILD)/fourstate_netlist
	python3 scripts/scan_shift.py --twins-only --netlist $(SCAN_NETLIST) --cells $(CELL_MODELS) --macro $(MACRO_MODEL) \
	  --out $(SIM_BUILD)/fourstate_netlist
	@failed=0; for order in $(FOURSTATE_ORDERS); do \
	  $(POPPY) --timescale 1ns/1ps $(CELL_MODELS) $(SIM_BUILD)/fourstate_netlist/cell_twins.v $(MACRO_MODEL) $(SCAN_NETLIST) \
	    $(FOURSTATE_TB) --top mfp_fourstate_tb +order=$$order > $(SIM_BUILD)/fourstate_netlist/$$order.log 2>&1 \
	    || failed=$$((failed + 1)); \
	  grep -m 3 "^ERROR" $(SIM_BUILD)/fourstate_netlist/$$order.log; \
	  grep -E "^(FATAL|fourstate)" $(SIM_BUILD)/fourstate_netlist/$$order.log; \
	done; \
	test $$failed -eq 0

# runs of the bench beyond the design description's, each with the simulator; a run passes on BENCH PASS alone.
# START_STATE_SEED starts the design's registers from a random two-state value drawn with that seed
EXTRA_BENCH_FILES ?=
EXTRA_BENCH_RUNS ?=
START_STATE_SEED ?=
.PHONY: extra-bench
extra-bench:
	@test -n "$(EXTRA_BENCH_RUNS)" || { echo "extra-bench: GRADE=$(GRADE) has no extra runs"; exit 1; }
	mkdir -p $(SIM_BUILD)/extra_bench
	@failed=0; for run in $(EXTRA_BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run#*:}; log=$(SIM_BUILD)/extra_bench/$$test.log; \
	  timeout $(SIM_LIMIT_S) poppy sim --seed $$seed --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	    $(if $(START_STATE_SEED),--two-state=random:$(START_STATE_SEED) --two-state-module mfp) \
	    --timescale 1ns/1ps $(FOURSTATE_CELLS) $(MACRO_MODEL) $(RTL_FILES) $(EXTRA_BENCH_FILES) --top mfp_tb \
	    +test=$$test +seed=$$seed > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && tail -n 5 $$log | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" $$log; then \
	    echo "pass $$test seed $$seed"; else echo "FAIL $$test seed $$seed (status $$status, $$log)"; tail -n 5 $$log; failed=1; fi; \
	done; test $$failed -eq 0
