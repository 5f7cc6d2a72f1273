RTL := ../../rtl
BUILD ?= ../../build/unit
VERILATOR ?= verilator

# the clock gate wrapper holds a cell of the kit, so its simulation model is added here
CLOCK_GATE ?= $(RTL)/mfp_clock_gate.sv
STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS ?= $(STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v

VFLAGS := --binary --timing --threads 1 -j 2 -Wno-fatal -Wno-lint -Wno-style

BENCHES := mfp_lane mfp_window mfp_pick mfp_smoke

# the speed grade's own units, with benches of their own
FAST := $(RTL)/fast
FAST_BENCHES := mfp_lane_fast mfp_ring_ctrl_fast mfp_ingest_fast
BENCHES += $(FAST_BENCHES)

mfp_lane_SOURCES := $(RTL)/mfp_lane.sv
mfp_window_SOURCES := $(RTL)/mfp_window.sv
mfp_pick_SOURCES := $(RTL)/mfp_window.sv $(RTL)/mfp_pick.sv
mfp_lane_fast_SOURCES := $(FAST)/mfp_lane.sv
mfp_ring_ctrl_fast_SOURCES := ../../tb/mfp_model_pkg.sv $(filter-out $(CLOCK_GATE) $(patsubst $(FAST)/%,$(RTL)/%,$(wildcard $(FAST)/*.sv)),$(wildcard $(RTL)/*.sv)) $(wildcard $(FAST)/*.sv) ../../macros/fakeregfile_128x64.sv $(STDCELL)/asap7sc7p5t_AO_RVT_TT_201020.v $(STDCELL)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
mfp_ingest_fast_SOURCES := $(FAST)/mfp_ingest.sv
# the whole block, with the register file model and the cells of the test clock mux
mfp_smoke_SOURCES := $(filter-out $(CLOCK_GATE),$(wildcard $(RTL)/*.sv)) ../../macros/fakeregfile_128x64.sv \
  $(STDCELL)/asap7sc7p5t_AO_RVT_TT_201020.v $(STDCELL)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

.PHONY: all build
all: build
	@passed=0; failed=0; \
	for bench in $(BENCHES); do \
	  log=$(BUILD)/$$bench/run.log; \
	  $(BUILD)/$$bench/tb > $$log 2>&1; status=$$?; \
	  line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	  echo "$$bench: $${line:-no result} (exit $$status)"; \
	  if [ -z "$$line" ]; then failed=$$((failed + 1)); continue; fi; \
	  set -- $$line; passed=$$((passed + $$1)); failed=$$((failed + $$3)); \
	  if [ $$status -ne 0 ] && [ $$3 -eq 0 ]; then failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

build: $(foreach bench,$(BENCHES),$(BUILD)/$(bench)/tb)

.SECONDEXPANSION:
$(BUILD)/%/tb: %_tb.sv $$($$*_SOURCES) $(CLOCK_GATE)
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --Mdir $(@D) --top-module $*_tb -o tb \
	  $(CELL_MODELS) $(CLOCK_GATE) $($*_SOURCES) $< > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }
