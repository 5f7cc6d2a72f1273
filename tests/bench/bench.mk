# directed runs beyond the locked bench's twelve: a patched copy of the bench, which the status clear and video
# reset flag levels patch again
BENCH_BUILD = build/bench
BENCH_SRC = $(BENCH_BUILD)/src
BENCH_PATCHES = tests/bench/tb.patch
BENCH_ORIGINALS = $(sort $(wildcard tb/*.sv))
BENCH_RUNS = distance:20 tile_search:21 commit_window:22

.PHONY: bench-src
bench-src: $(BENCH_SRC)/patched

$(BENCH_BUILD)/source/inputs.sha256: STAGE_INPUTS = $(BENCH_ORIGINALS) $(BENCH_PATCHES)
$(BENCH_BUILD)/source/inputs.sha256: STAGE_SETTINGS =
$(BENCH_SRC)/patched: $(BENCH_BUILD)/source/inputs.sha256
	rm -rf $(BENCH_SRC) $(BENCH_SRC).new
	mkdir -p $(BENCH_SRC).new/tb
	cp tb/*.sv $(BENCH_SRC).new/tb/
	for patch in $(BENCH_PATCHES); do \
	  patch --batch --forward --no-backup-if-mismatch -p1 -d $(BENCH_SRC).new < $$patch || exit 1; \
	done
	! find $(BENCH_SRC).new -name '*.rej' -o -name '*.orig' | grep .
	mv $(BENCH_SRC).new $(BENCH_SRC)
	touch $@

$(addprefix $(BENCH_SRC)/,$(BENCH_ORIGINALS)): $(BENCH_SRC)/patched

# release 1.0, the speed grade and the compact outline run the patched bench's own runs; sign-off reads it as an
# extra bench
ifneq ($(filter mfp mfp_fast mfp_compact,$(GRADE)),)
function extra-bench signoff-run signoff-eco-run: $(BENCH_SRC)/patched
EXTRA_BENCH_FILES = $(addprefix $(BENCH_SRC)/tb/,mfp_model_pkg.sv mfp_tb_pkg.sv mfp_tb.sv)
EXTRA_BENCH_RUNS = $(BENCH_RUNS)
endif

# the locked run reset_min from random start states of every register, one run for each start and four at a time.
# A power-up state can hold a pending setup that only the two resets clear, and they need not overlap in this run
RESET_MIN_STARTS = $(shell seq 1 40)
RESET_MIN_JOBS = 4

.PHONY: reset-min-starts
reset-min-starts:
	@$(MAKE) -s --no-print-directory $(EXTRA_BENCH_FILES) $(RTL_FILES)
	@$(MAKE) --no-print-directory -k -j $(RESET_MIN_JOBS) $(addprefix reset-min-start-,$(RESET_MIN_STARTS)) \
	  || { echo "reset_min failed from $$(ls $(SIM_BUILD)/reset_min_starts/*/failed | wc -l) of $(words $(RESET_MIN_STARTS)) start states"; exit 1; }
	@echo "reset_min passed from $(words $(RESET_MIN_STARTS)) start states"

reset-min-start-%:
	@rm -rf $(SIM_BUILD)/reset_min_starts/$*
	@mkdir -p $(SIM_BUILD)/reset_min_starts/$*
	@$(MAKE) --no-print-directory extra-bench SIM_BUILD=$(SIM_BUILD)/reset_min_starts/$* SIM_THREADS=1 \
	  EXTRA_BENCH_RUNS=reset_min:11 START_STATE_SEED=$* > $(SIM_BUILD)/reset_min_starts/$*/make.log 2>&1 \
	  || { touch $(SIM_BUILD)/reset_min_starts/$*/failed; echo "FAIL start state $*:"; \
	       grep -m 1 "^ERROR" $(SIM_BUILD)/reset_min_starts/$*/extra_bench/reset_min.log \
	       || tail -n 5 $(SIM_BUILD)/reset_min_starts/$*/make.log; exit 1; }
