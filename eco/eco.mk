# ============================================================================
# eco.mk : patched testbench copy for the match filter
# ============================================================================
# The match filter's bench and model change is a patch in eco/match_filter.
# make copies tb/ and model/ under the build folder and applies it, and the
# benches of both levels read the copy.

BUILD          ?= build

BENCH_SRC       = $(BUILD)/bench/src
BENCH_PATCH     = eco/match_filter/bench.patch
BENCH_COPIED    = $(wildcard tb/*.sv tb/*.svh model/*.sv)
BENCH_STAMP     = $(BENCH_SRC)/patched

$(BENCH_STAMP): $(BENCH_PATCH) $(BENCH_COPIED) eco/eco.mk
	@rm -rf $(BENCH_SRC)
	@mkdir -p $(BENCH_SRC)
	cp --parents $(BENCH_COPIED) $(BENCH_SRC)/
	@patch -p1 --no-backup-if-mismatch --forward --batch -d $(BENCH_SRC) < $(BENCH_PATCH) > $(BENCH_SRC)/bench.patch.log 2>&1 \
	    || { cat $(BENCH_SRC)/bench.patch.log; echo "FAIL eco-source: $(BENCH_PATCH) does not apply"; exit 1; }
	@echo "applied $(BENCH_PATCH)"
	@touch $@

.PHONY: eco-source
eco-source: $(BENCH_STAMP)

# ----------------------------------------------------------------------------
# Sign-off runs that read the copy
# ----------------------------------------------------------------------------
check-bench-lmon check-bench-lmon_port check-mutants-lmon check-mutants-lmon_port: $(BENCH_STAMP)
signoff-lmon_port signoff-lmon: $(BENCH_STAMP)

# ----------------------------------------------------------------------------
# Names kept for the figure, view and integration rules
# ----------------------------------------------------------------------------
# The top handed off is the level's own folder.
HANDOFF_TOP_DIR = $(BUILD)/lmon
