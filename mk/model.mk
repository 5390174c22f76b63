# Upolu-BRX protocol models

MODEL_SOURCES ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_NAMES ?= burst_buffer register_port
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

# Each model checks deadlock with its own invariant. Rumur's stutter check is
# switched off because a drained model legally stays in one quiet state.
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off --colour off
MODEL_CFLAGS := -O2 -mcx16 -pthread

MODEL_CHECKERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)

.PHONY: model

# Run every checker, then fail if any found an error or ran out of time
model: $(MODEL_CHECKERS)
	@failed=""; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model: $$name: checking, limit $(MODEL_TIME_LIMIT) s"; \
	  start=$$(date +%s); \
	  { timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name; echo $$? > $$log.status; } 2>&1 \
	    | tee $$log | grep --line-buffered -E ' [0-9]+00000 states explored' \
	    | sed -u "s/^[[:space:]]*/model: $$name: /" || true; \
	  status=$$(cat $$log.status); \
	  seconds=$$(( $$(date +%s) - start )); \
	  explored=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $$log | sed -e 's/^[[:space:]]*//' -e 's/ in [0-9]*s\.$$//'); \
	  if [ "$$status" = 124 ]; then \
	    echo "model: $$name: FAIL, no result within $(MODEL_TIME_LIMIT) s"; \
	    failed="$$failed $$name"; \
	  elif [ "$$status" = 0 ] && grep -q 'No error found' $$log; then \
	    echo "model: $$name: pass, $$explored, $$seconds s"; \
	  else \
	    echo "model: $$name: FAIL, exit $$status, see $$log"; \
	    grep -A2 'error trace for the error' $$log | sed -n 3p | sed "s/^[[:space:]]*/model: $$name: /"; \
	    grep 'not hit' $$log | sed "s/^[[:space:]]*/model: $$name: /"; \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "model: failed:$$failed"; exit 1; fi; \
	echo "model: all models pass"

# Translate a model and compile its checker
$(MODEL_BUILD)/%.c: $(MODEL_SOURCES)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(@D)
	@echo "model: $*: translating with $(RUMUR)"
	@$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_CHECKERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	@echo "model: $*: compiling"
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< 2> $@.cc.log || { cat $@.cc.log; exit 1; }
