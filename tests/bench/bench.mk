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

# the locked run errors fails on the repaired record search (design review, PF-2), and coverage and mutants stop
# unless every run of the bench passes, so the status clear level's function step in CI checks its bench alone
CI_CHECKS.mfp_status = lock,design,bench
