# ============================================================================
# model.mk  Murphi models of the messages and the slice pipeline
# ============================================================================
# The models run outside CI. Nothing is installed here: rumur comes from the
# Debian package of that name.

BUILD          ?= build
MODEL_SOURCE   := model/murphi
MODEL_BUILD    := $(BUILD)/model
MODEL_NAMES    := qsf_messages qsf_pipeline

MODEL_RUMUR    ?= rumur
MODEL_CC       ?= gcc
MODEL_CFLAGS   := -std=c11 -O2 -mcx16
MODEL_THREADS  ?= 4
MODEL_FLAGS    := --deadlock-detection stuck --set-capacity 268435456

.PHONY: model model-cases model-tool
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: model-tool $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

model-tool:
	@command -v $(MODEL_RUMUR) > /dev/null 2>&1 || \
	    { echo "model: $(MODEL_RUMUR) not found; install the Debian package rumur" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Verifiers with every fix on
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tool
	@mkdir -p $(@D)
	$(MODEL_RUMUR) --quiet --threads $(MODEL_THREADS) $(MODEL_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@start=$$(date +%s); \
	if ! ./$< > $(MODEL_BUILD)/$*.log 2>&1; then \
	    grep -v 'states explored in' $(MODEL_BUILD)/$*.log | tail -n 60; \
	    echo "model: $* FAILED, trace in $(MODEL_BUILD)/$*.log" >&2; exit 1; \
	fi; \
	grep -q 'No error found' $(MODEL_BUILD)/$*.log || \
	    { echo "model: $* gave no verdict" >&2; exit 1; }; \
	printf 'model: %-13s pass, %s (%s s)\n' $* \
	    "$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$*.log)" \
	    $$(( $$(date +%s) - start )) | tee $@

# ----------------------------------------------------------------------------
# Cases with one fix off, each of which must fail as listed
# ----------------------------------------------------------------------------

model-cases: | model-tool
	MODEL_RUMUR=$(MODEL_RUMUR) MODEL_CC=$(MODEL_CC) MODEL_CFLAGS="$(MODEL_CFLAGS)" \
	MODEL_FLAGS="$(MODEL_FLAGS)" \
	    $(MODEL_SOURCE)/run_cases.sh $(MODEL_SOURCE)/cases.txt $(MODEL_BUILD)/cases
