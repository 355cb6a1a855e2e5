# ============================================================================
# model.mk: model checks of the fault and replay protocol
# ============================================================================

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 1
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16
MODEL_NAMES   := tbu_protocol tbu_tracker
MODEL_RUNS    := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))

# ============================================================================
# Verifiers
# ============================================================================

.PHONY: model model-tool

model-tool:
	@command -v rumur > /dev/null 2>&1 || \
	  { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }

$(MODEL_BUILD):
	mkdir -p $@

# Liveness replaces the deadlock check, because the clock rule of the tracker
# model is always enabled.
$(MODEL_RUNS:%=%.c): $(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tool $(MODEL_BUILD)
	rumur --deadlock-detection off --pack-state off --threads $(MODEL_THREADS) \
	  --output $@ $<

$(MODEL_RUNS): %: %.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ============================================================================
# Checks
# ============================================================================

model: model-tool $(MODEL_RUNS)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model: checking $$name"; \
	  if $(MODEL_BUILD)/$$name > $$log 2>&1 && grep -q "No error found" $$log; then \
	    grep -A2 "State Space Explored" $$log | tail -n 1; \
	  else \
	    grep -v "states explored\|liveness constraints proved" $$log | tail -n 80; \
	    echo "model: $$name FAILED, log in $$log" >&2; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
