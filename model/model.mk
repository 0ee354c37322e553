# ==========================================================================
# model.mk : Murphi protocol model checks
# ==========================================================================

MODEL_SRC     ?= model/murphi
MODEL_BUILD   ?= $(or $(BUILD),build)/model
MODEL_THREADS ?= 4
MODEL_LIMIT_S ?= 300
MODELS        := width_change shadow_pipeline

.PHONY: model model-tools $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

model-tools:
	@command -v rumur >/dev/null 2>&1 || { \
	    echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v cc >/dev/null 2>&1 || { \
	    echo "model: no C compiler (cc) found"; exit 1; }

# --------------------------------------------------------------------------
# Verifier: Murphi to C, then a native binary
# --------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_SRC)/%.m | model-tools
	@mkdir -p $(@D)
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

# --------------------------------------------------------------------------
# Run each model
# --------------------------------------------------------------------------

# A verifier exits 0 without printing "No error found" only when it was cut
# short, so both are required for a pass.
$(addprefix model-,$(MODELS)): model-%: $(MODEL_BUILD)/%.verifier
	@log=$(MODEL_BUILD)/$*.log; \
	start=$$(date +%s); \
	timeout $(MODEL_LIMIT_S) $< > $$log 2>&1; rc=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	if [ $$rc -eq 124 ]; then \
	    echo "model $*: FAIL, ran past $(MODEL_LIMIT_S) s (log $$log)"; exit 1; \
	fi; \
	grep -E '^[[:space:]]*(cover|[0-9]+ states)' $$log | sed 's/^[[:space:]]*/  /'; \
	if [ $$rc -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    grep -A2 'error trace' $$log | grep -v -e 'error trace' -e '^[[:space:]]*$$' | sed 's/^[[:space:]]*/  /'; \
	    echo "model $*: FAIL (exit $$rc, log $$log)"; exit 1; \
	fi; \
	echo "model $*: PASS in $$elapsed s"
