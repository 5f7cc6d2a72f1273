RTL := ../../rtl
BUILD ?= ../../build/unit
VERILATOR ?= verilator

# the clock gate wrapper holds a cell of the kit, so its simulation model is added here
CLOCK_GATE ?= $(RTL)/mfp_clock_gate.sv
STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS ?= $(STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v

VFLAGS := --binary --timing --threads 1 -j 2 -Wno-fatal -Wno-lint -Wno-style

BENCHES := mfp_lane mfp_window mfp_pick mfp_sram mfp_smoke

# the speed grade's own units, with benches of their own
FAST := $(RTL)/fast
FAST_BENCHES := mfp_lane_fast mfp_ring_ctrl_fast mfp_ingest_fast
BENCHES += $(FAST_BENCHES)

mfp_lane_SOURCES := $(RTL)/mfp_lane.sv
mfp_window_SOURCES := $(RTL)/mfp_window.sv
mfp_pick_SOURCES := $(RTL)/mfp_window.sv $(RTL)/mfp_pick.sv
mfp_sram_SOURCES := $(RTL)/mfp_sram.sv ../../macros/fakeregfile_128x64.sv
mfp_lane_fast_SOURCES := $(FAST)/mfp_lane.sv
mfp_ring_ctrl_fast_SOURCES := ../../tb/mfp_model_pkg.sv $(filter-out $(CLOCK_GATE) $(patsubst $(FAST)/%,$(RTL)/%,$(wildcard $(FAST)/*.sv)),$(wildcard $(RTL)/*.sv)) $(wildcard $(FAST)/*.sv) ../../macros/fakeregfile_128x64.sv $(STDCELL)/asap7sc7p5t_AO_RVT_TT_201020.v $(STDCELL)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
mfp_ingest_fast_SOURCES := $(FAST)/mfp_ingest.sv
# the status clear level's vclk side, on its patched copy: make GRADE=mfp_status status-unit gives RTL
mfp_cfg_cdc_status_SOURCES := $(RTL)/mfp_sync.sv $(RTL)/mfp_cfg_cdc.sv
# the same side with the video reset flag, on its level's patched copy: make GRADE=mfp_resetflag resetflag-unit gives RTL
mfp_cfg_cdc_flag_SOURCES := $(RTL)/mfp_sync.sv $(RTL)/mfp_cfg_cdc.sv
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

# negative cases as name:file:bench. Each runs the bench on a copy of rtl/ in which tests/cases/NAME.sed
# has edited the file, and the bench must fail there.
# mutant_win_inside_held freezes a register that has no reset, so it shows only from a start with
# that bit at 0, which is the simulator's default; from all ones the copy behaves as the design.
NEGATIVE_CASES := \
  lane_fast_gate_last_stage:fast/mfp_lane.sv:mfp_lane_fast \
  lane_fast_table_bit:fast/mfp_lane.sv:mfp_lane_fast \
  mutant_lane_before_last_bit:fast/mfp_lane.sv:mfp_lane_fast \
  ingest_places_off_by_one:fast/mfp_ingest.sv:mfp_ingest_fast \
  search_arrival_late:fast/mfp_ring_ctrl.sv:mfp_ring_ctrl_fast \
  mutant_window_drop_position:fast/mfp_ring_ctrl.sv:mfp_ring_ctrl_fast \
  mutant_win_inside_held:fast/mfp_ring_ctrl.sv:mfp_ring_ctrl_fast \
  mutant_sram_write_falling:mfp_sram.sv:mfp_sram

NEGATIVE := $(BUILD)/negative
NEGATIVE_NAMES := $(foreach case,$(NEGATIVE_CASES),$(word 1,$(subst :, ,$(case))))
negative_field = $(word $(2),$(subst :, ,$(filter $(1):%,$(NEGATIVE_CASES))))

.PHONY: negative FORCE
negative: $(foreach name,$(NEGATIVE_NAMES),$(NEGATIVE)/$(name).result)
	@caught=0; missed=0; \
	for name in $(NEGATIVE_NAMES); do \
	  line=$$(cat $(NEGATIVE)/$$name.result); \
	  echo "$$line"; \
	  case "$$line" in \
	    *": caught "*) caught=$$((caught + 1)) ;; \
	    *) missed=$$((missed + 1)) ;; \
	  esac; \
	done; \
	echo "$$((caught + missed)) negative cases, $$caught caught, $$missed not caught"; \
	test $$missed -eq 0

# the verdict goes to the result file, so that every case is reported before the target fails
$(NEGATIVE)/%.result: FORCE
	@file=$(call negative_field,$*,2); bench=$(call negative_field,$*,3); copy=$(NEGATIVE)/$*; \
	start=$$(date +%s); \
	rm -rf $$copy; mkdir -p $$copy; cp -r $(RTL) $$copy/rtl; \
	sed -f ../cases/$*.sed $(RTL)/$$file > $$copy/rtl/$$file; \
	if cmp -s $(RTL)/$$file $$copy/rtl/$$file; then \
	  echo "$*: rtl/$$file, $$bench: FAILED, the edit changed nothing" > $@; exit 0; \
	fi; \
	if ! $(MAKE) --no-print-directory RTL=$$copy/rtl BUILD=$$copy $$copy/$$bench/tb > $$copy/make.log 2>&1; then \
	  echo "$*: rtl/$$file, $$bench: FAILED, the edited copy does not build (see $$copy/make.log)" > $@; exit 0; \
	fi; \
	timeout 900 $$copy/$$bench/tb > $$copy/run.log 2>&1; status=$$?; \
	line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$copy/run.log | tail -n 1); \
	failed=$$(echo "$$line" | sed -n 's/^[0-9]* passed, \([0-9]*\) failed$$/\1/p'); \
	result="$${line:-no result line}, exit $$status, $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || [ "$${failed:-0}" -gt 0 ]; then \
	  echo "$*: rtl/$$file, $$bench: caught ($$result)" > $@; \
	else \
	  echo "$*: rtl/$$file, $$bench: FAILED, the bench passed the edited copy ($$result)" > $@; \
	fi

FORCE:

# the target itself must fail on an edit that no bench can see and on an edit that changes nothing
NEGATIVE_CHECK_CASES := unit_comment_only:mfp_sram.sv:mfp_sram lane_fast_table_bit:mfp_sram.sv:mfp_sram

.PHONY: negative-check
negative-check:
	@if $(MAKE) --no-print-directory negative NEGATIVE=$(BUILD)/negative-check \
	    NEGATIVE_CASES="$(NEGATIVE_CHECK_CASES)" > $(BUILD)/negative-check.log 2>&1; then \
	  echo "negative passed an edit that no bench sees"; exit 1; \
	fi; \
	cat $(BUILD)/negative-check.log | grep -v "^make"; \
	grep -q "^unit_comment_only: .*FAILED, the bench passed the edited copy" $(BUILD)/negative-check.log \
	  && grep -q "^lane_fast_table_bit: .*FAILED, the edit changed nothing" $(BUILD)/negative-check.log \
	  && grep -q "^2 negative cases, 0 caught, 2 not caught$$" $(BUILD)/negative-check.log \
	  || { echo "negative failed without its reasons"; exit 1; }
